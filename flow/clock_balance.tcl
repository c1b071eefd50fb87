# Insertion is equalized per leaf net, not per tap: a net whose registers are
# clocked early gets buffers at its root until it is within a step of the
# latest. The macro nets aim a little earlier, so that each macro is clocked
# ahead of the registers that capture its read data.

proc leaf_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ![string match $::clock_balance_through [$master getName]]} {
        lappend pins $iterm
      } else {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $pins
}

proc mean_insertion {net} {
  set total 0.0
  set count 0
  foreach iterm [leaf_pins $net] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$count > 0 ? $total / $count : ""}]
}

set clock_balance_through sg13g2_buf_*
set leaf_names [lmap net [concat $listed $macro_nets] {$net getName}]
set macro_names [lmap net $macro_nets {$net getName}]
set padded 0
set target ""
for {set pass 1} {$pass <= $clock_balance_passes} {incr pass} {
  estimate_parasitics -placement
  set insertion [dict create]
  foreach name $leaf_names {
    set value [mean_insertion [$block findNet $name]]
    if {$value ne ""} {
      dict set insertion $name $value
    }
  }
  set latest [tcl::mathfunc::max {*}[dict values $insertion]]
  set earliest [tcl::mathfunc::min {*}[dict values $insertion]]
  puts [format "clock balance: pass %d, leaf nets from %.3f to %.3f ns" $pass $earliest $latest]

  # The target stays that of the first pass, so that a net padded past it
  # is not chased by all the others.
  if {$target eq ""} {
    set target $latest
  }
  set inserted 0
  dict for {name value} $insertion {
    set goal [expr {$name in $macro_names ? $target - $clock_macro_lead : $target}]
    set count [expr {int(round(($goal - $value) / $clock_pad_delay))}]
    if {$goal - $value < $clock_pad_least || $count < 1} {
      continue
    }
    set driver [[[$block findNet $name] getFirstOutput] getInst]
    lassign [$driver getLocation] x y

    # the tap's cells are held, which also bars a buffer behind them
    set held [get_cells [$driver getName]]
    unset_dont_touch $held
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -net $name -buffer_cell $clock_pad_cell \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${name}_pad_buffer -net_name ${name}_pad
    }
    set_dont_touch $held
    incr inserted $count
  }
  incr padded $inserted
  if {$inserted == 0} {
    break
  }
  detailed_placement
}
puts "clock balance: $padded buffers at the roots of leaf nets"

# insertion of each leaf net as balanced, for the record
estimate_parasitics -placement
set report [open $results/4_clock_balance.txt w]
foreach name $leaf_names {
  set value [mean_insertion [$block findNet $name]]
  if {$value ne ""} {
    puts $report [format "%s %.3f" $name $value]
  }
}
close $report
