# routed design at one corner
source [file join [file dirname [info script]] routed_timing.tcl]

set failed 0
proc spread {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set total 0.0
  foreach value $arrivals {
    set total [expr {$total + $value}]
  }
  return [list [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [expr {$total / [llength $arrivals]}]]
}

# sram macros
set macros [get_cells * -filter "ref_name =~ RM_IHPSG13_*"]
set macro_clock_pins {}
foreach macro $macros {
  set pin [get_pins -of_objects $macro -filter "name == A_CLK"]
  foreach clock [get_property $pin clocks] {
    dict lappend macro_clock_pins [get_name $clock] $pin
  }
}

# skew and insertion delay of each clock over its own registers and macros
# The bound is a tenth of the period, the tree builder's own skew budget.
# The timer infers the macros as registers from their setup checks, so they
# are taken out of the register list and counted on their own.
foreach clock {clk_core clk_apb} {
  set macro_pins {}
  if {[dict exists $macro_clock_pins $clock]} {
    set macro_pins [dict get $macro_clock_pins $clock]
  }
  set macro_names [lmap pin $macro_pins {get_full_name $pin}]
  set register_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_full_name $pin] ni $macro_names} { lappend register_pins $pin }
  }
  if {[llength $register_pins] == 0} {
    puts "FAIL $corner $clock: no register clock pins"
    set failed 1
    continue
  }
  lassign [spread [concat $register_pins $macro_pins]] count least most mean
  set period [get_property [get_clocks $clock] period]
  set skew [expr {$most - $least}]
  set status [expr {$skew <= 0.1 * $period ? "pass" : "FAIL"}]
  if {$status ne "pass"} { set failed 1 }
  puts [format "%s %s %s: %d registers and %d macros, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns (at most %.3f)" \
    $status $corner $clock [llength $register_pins] [llength $macro_pins] $least $most $mean $skew [expr {0.1 * $period}]]
}

# macro before capture
# Each macro's clock must reach it no later than the earliest register that
# captures its read data. Facing macros (index 2k and 2k+1 of one generate)
# are judged together, and a macro outside a generate on its own.
set register_data_pins {}
foreach pin [all_registers -data_pins] {
  dict set register_data_pins [get_full_name $pin] 1
}
set pairs {}
foreach macro $macros {
  set name [get_full_name $macro]
  if {[regexp {^(.*\.g_\w+)\[(\d+)\]\.} $name -> generate index]} {
    set first [expr {$index / 2 * 2}]
    set name [format "%s\[%d,%d\]" $generate $first [expr {$first + 1}]]
  }
  dict lappend pairs $name $macro
}
dict for {pair members} $pairs {
  set macro_arrivals {}
  set capture_pins {}
  foreach macro $members {
    lappend macro_arrivals [get_property [get_pins -of_objects $macro -filter "name == A_CLK"] arrival_max_rise]
    foreach pin [get_pins -of_objects $macro -filter "name =~ A_DOUT*"] {
      foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        if {![dict exists $register_data_pins [get_full_name $load]]} { continue }
        set register [get_cells -of_objects $load]
        if {[string match RM_IHPSG13_* [get_property $register ref_name]]} { continue }
        dict set capture_pins [get_full_name $register] [get_pins -of_objects $register -filter "is_register_clock == 1"]
      }
    }
  }
  set latest [tcl::mathfunc::max {*}$macro_arrivals]
  set arrivals [join [lmap value $macro_arrivals {format %.3f $value}] " "]
  if {[dict size $capture_pins] == 0} {
    puts [format "FAIL %s %s: macros at %s ns, no capture registers found" $corner $pair $arrivals]
    set failed 1
    continue
  }
  lassign [spread [dict values $capture_pins]] count earliest
  set margin [expr {$earliest - $latest}]
  set status [expr {$margin >= 0 ? "pass" : "FAIL"}]
  if {$status ne "pass"} { set failed 1 }
  puts [format "%s %s %s: macros at %s ns, earliest of %d capture registers %.3f ns, margin %.3f ns" \
    $status $corner $pair $arrivals $count $earliest $margin]
}

# port register groups, against sign-off's port skew bound of each clock
set port_bound {clk_core 0.5 clk_apb 0.6}
foreach {group patterns} {fabric {m_axi_*} scheduler {desc_* cpl_*} apb {apb_*}} {
  set inputs [get_ports -filter "direction == input" $patterns]
  set outputs [get_ports -filter "direction == output" $patterns]
  set registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    if {[get_property $pin is_port]} { continue }
    lappend registers [get_property $pin instance]
  }
  foreach pin [get_fanin -to $outputs -startpoints_only] {
    if {[get_property $pin is_port]} { continue }
    lappend registers [get_property $pin instance]
  }
  set clock_pins {}
  foreach inst [lsort -unique [lmap register $registers {get_full_name $register}]] {
    foreach pin [get_pins -of_objects [get_cells $inst] -filter "is_register_clock == 1"] {
      lappend clock_pins $pin
    }
  }
  if {[llength $clock_pins] == 0} {
    puts "FAIL $corner $group: no port registers found"
    set failed 1
    continue
  }
  # a group can hold registers of both clocks, each judged on its own
  set by_clock {}
  foreach pin $clock_pins {
    dict lappend by_clock [get_name [lindex [get_property $pin clocks] 0]] $pin
  }
  dict for {clock pins} $by_clock {
    lassign [spread $pins] count least most mean
    set bound [dict get $port_bound $clock]
    set skew [expr {$most - $least}]
    set status [expr {$skew <= $bound ? "pass" : "FAIL"}]
    if {$status ne "pass"} { set failed 1 }
    puts [format "%s %s %s ports (%s): %d registers, arrival %.3f to %.3f ns, skew %.3f ns (at most %.1f)" \
      $status $corner $group $clock $count $least $most $skew $bound]
  }
}

# gated and free registers of each tap
# A register is gated when an inferred clock gate lies between it and its
# tap. The spread above holds for both kinds; here they are shown apart, and
# hold is read on every path that hops from a free register to a gated one.
set block [ord::get_db_block]
set gated_registers {}
set free_registers {}
set taps 0
foreach net [$block getNets] {
  set tap [$net getName]
  if {![string match clock_tap_* $tap]} { continue }
  incr taps
  set kinds {free {} gated {}}
  set stack [list [list $net free]]
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] net kind
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend stack [list [[$inst findITerm X] getNet] $kind]
      } elseif {$master eq "sg13g2_slgcp_1"} {
        set next [expr {[string match u_clock_gate_* [$inst getName]] ? $kind : "gated"}]
        lappend stack [list [[$inst findITerm GCLK] getNet] $next]
      } elseif {![[$inst getMaster] isBlock]} {
        dict lappend kinds $kind [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  set line [format "%s %s: " $corner [string range $tap 10 end]]
  set means {}
  foreach kind {free gated} {
    set pins [dict get $kinds $kind]
    if {[llength $pins] == 0} {
      append line [format "%s none, " $kind]
      continue
    }
    lassign [spread $pins] count least most mean
    append line [format "%s %d at %.3f to %.3f (mean %.3f), " $kind $count $least $most $mean]
    lappend means $mean
    foreach pin $pins {
      dict set [expr {$kind eq "gated" ? "gated_registers" : "free_registers"}] [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  if {[llength $means] == 2} {
    append line [format "gated minus free %.3f ns" [expr {[lindex $means 1] - [lindex $means 0]}]]
  }
  puts "tap [string trimright $line {, }]"
}
if {$taps == 0 || [dict size $gated_registers] == 0} {
  puts "FAIL $corner: no taps or no gated registers found"
  set failed 1
} else {
  set endpoints {}
  foreach register [dict keys $gated_registers] {
    foreach pin [get_pins -of_objects [get_cells $register] -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} { continue }
      lappend endpoints $pin
    }
  }
  set worst ""
  set hops 0
  set starts [get_cells [dict keys $free_registers]]
  foreach path [find_timing_paths -path_delay min -from $starts -to $endpoints \
      -group_path_count [llength $endpoints] -endpoint_path_count 1] {
    incr hops
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$hops == 0} {
    puts [format "pass %s hold free to gated: no such hop among %d gated registers" $corner [dict size $gated_registers]]
  } else {
    set status [expr {$worst >= 0 ? "pass" : "FAIL"}]
    if {$status ne "pass"} { set failed 1 }
    puts [format "%s %s hold free to gated: %d hops into %d gated registers, worst slack %.3f ns" \
      $status $corner $hops [dict size $gated_registers] $worst]
  }
}

if {$failed} {
  puts "CLOCK SKEW FAIL"
  exit 1
}
puts "CLOCK SKEW PASS"
