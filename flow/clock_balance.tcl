# Insertion is equalized per leaf net, not per tap: a net whose registers are
# clocked early gets buffers at its root until it is within a step of the
# latest. The macro nets then aim a little earlier than the registers that
# capture their read data.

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
      if {[$master getName] eq $::clock_gate_cell} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[$master isBlock] || ![string match $::clock_balance_through [$master getName]]} {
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

proc pad_net {name count} {
  # The chain grows at its head, so that the first pad of a net drives its
  # loads and the later ones drive a single pad input each.
  set head [[ord::get_db_block] findNet $name]
  set driver [[$head getFirstOutput] getInst]
  while {[string match ${name}_pad_buffer* [$driver getName]]} {
    set head [[$driver findITerm A] getNet]
    set driver [[$head getFirstOutput] getInst]
  }
  lassign [$driver getLocation] x y

  # the tap's cells are held, which also bars a buffer behind them
  set held [get_cells [$driver getName]]
  unset_dont_touch $held
  for {set index 0} {$index < $count} {incr index} {
    set cell [expr {[$head getName] eq $name ? $::clock_pad_cell : $::clock_pad_chain_cell}]
    insert_buffer -net [$head getName] -buffer_cell $cell \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${name}_pad_buffer -net_name ${name}_pad
    set head [[[[$head getFirstOutput] getInst] findITerm A] getNet]
  }
  set_dont_touch $held
}

proc insertions {names} {
  estimate_parasitics -placement
  set insertion [dict create]
  foreach name $names {
    set value [mean_insertion [[ord::get_db_block] findNet $name]]
    if {$value ne ""} {
      dict set insertion $name $value
    }
  }
  return $insertion
}

set clock_balance_through sg13g2_buf_*
set register_names [lmap net $listed {$net getName}]
set macro_names [lmap net $macro_nets {$net getName}]
set leaf_names [concat $register_names $macro_names]

# register nets
set padded 0
set target ""
for {set pass 1} {$pass <= $clock_balance_passes} {incr pass} {
  set insertion [insertions $register_names]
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
    set count [expr {int(round(($target - $value) / $clock_pad_delay))}]
    if {$target - $value < $clock_pad_least || $count < 1} {
      continue
    }
    pad_net $name $count
    incr inserted $count
  }
  incr padded $inserted
  if {$inserted == 0} {
    break
  }
  detailed_placement
}

# Macro nets against the registers that capture their read data: as many
# pads as fit whole under the aim, then a slower branch buffer for what is
# left. None is padded past the aim, so that every macro stays ahead of its
# capture registers. The aim is set at the slow corner, where the read path
# is tight. The timer gives the slow corner's arrival as the late one and
# the fast corner's as the early one, and both are reported.
set register_data_pins {}
foreach pin [all_registers -data_pins] {
  dict set register_data_pins [get_full_name $pin] 1
}
set capture_pins [dict create]
foreach name $macro_names {
  set pins [dict create]
  foreach iterm [leaf_pins [$block findNet $name]] {
    set macro [get_cells [[$iterm getInst] getName]]
    foreach output [get_pins -of_objects $macro -filter "name =~ A_DOUT*"] {
      foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        if {![dict exists $register_data_pins [get_full_name $load]]} {
          continue
        }
        set register [get_cells -of_objects $load]
        dict set pins [get_full_name $register] [get_pins -of_objects $register -filter "is_register_clock == 1"]
      }
    }
  }
  dict set capture_pins $name [dict values $pins]
}

proc macro_leads {name} {
  set macro_slow {}
  set macro_fast {}
  foreach iterm [leaf_pins [[ord::get_db_block] findNet $name]] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend macro_slow [get_property $pin arrival_max_rise]
    lappend macro_fast [get_property $pin arrival_min_rise]
  }
  set capture_slow {}
  set capture_fast {}
  foreach pin [dict get $::capture_pins $name] {
    lappend capture_slow [get_property $pin arrival_max_rise]
    lappend capture_fast [get_property $pin arrival_min_rise]
  }
  return [list [expr {[tcl::mathfunc::min {*}$capture_slow] - [tcl::mathfunc::max {*}$macro_slow]}] \
    [expr {[tcl::mathfunc::min {*}$capture_fast] - [tcl::mathfunc::max {*}$macro_fast]}]]
}

for {set pass 1} {$pass <= $clock_macro_passes} {incr pass} {
  estimate_parasitics -placement
  set changed 0
  foreach name $macro_names {
    if {[llength [dict get $capture_pins $name]] == 0} {
      continue
    }
    set lack [expr {[lindex [macro_leads $name] 0] - $clock_macro_lead}]
    set branch [get_cells ${name}_buffer]
    if {$lack >= $clock_pad_delay} {
      set count [expr {int($lack / $clock_pad_delay)}]
      pad_net $name $count
      incr padded $count
      incr changed
    } elseif {$lack >= $clock_macro_step && [get_property $branch ref_name] eq $clock_macro_cell} {
      unset_dont_touch $branch
      replace_cell $branch $clock_macro_slow_cell
      set_dont_touch $branch
      incr changed
    }
  }
  puts "clock balance: macro pass $pass, $changed macro nets changed"
  if {$changed == 0} {
    break
  }
  detailed_placement
}
estimate_parasitics -placement
foreach name $macro_names {
  if {[llength [dict get $capture_pins $name]] == 0} {
    puts "clock balance: $name has no capture registers"
    continue
  }
  lassign [macro_leads $name] lead_slow lead_fast
  puts [format "clock balance: %s ahead of its %d capture registers by %.3f ns slow, %.3f ns fast" \
    $name [llength [dict get $capture_pins $name]] $lead_slow $lead_fast]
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
