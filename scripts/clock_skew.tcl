# corner files
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set cell_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_suffix.lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$master.lef
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_suffix.lib
}

# routed design, timed as built
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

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

# skew and insertion delay of each clock over its own registers
# The bound is a tenth of the period, the tree builder's own skew budget.
foreach clock {clk_core clk_apb} {
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} {
    puts "FAIL $corner $clock: no register clock pins"
    set failed 1
    continue
  }
  lassign [spread $pins] count least most mean
  set period [get_property [get_clocks $clock] period]
  set skew [expr {$most - $least}]
  set status [expr {$skew <= 0.1 * $period ? "pass" : "FAIL"}]
  if {$status ne "pass"} { set failed 1 }
  puts [format "%s %s %s: %d registers, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns (at most %.3f)" \
    $status $corner $clock $count $least $most $mean $skew [expr {0.1 * $period}]]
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

if {$failed} {
  puts "CLOCK SKEW FAIL"
  exit 1
}
puts "CLOCK SKEW PASS"
