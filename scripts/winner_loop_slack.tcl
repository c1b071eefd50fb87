# Setup slack of the winner loop at the slow corner with clk_core at 6.45 ns
# (LOOP_PERIOD in the environment sets another period).
#
# The loop runs from one macroblock's final match cost to the next block's
# first window read: the predict unit's result register, the sequencer's
# registered result and winner compare, the winner's vector and the list
# bounds that clamp it into the next block's median, the job registers, and
# the predict unit's window addressing. Each stage is reported as the worst
# path that starts at its registers. The script prints WINNER LOOP SLACK PASS
# only if every stage has registers and every worst slack is at least zero.
#
# Environment: DB (database), SPEF (slow-corner parasitics of a routed
# database, or empty for a placed one), SDC.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$master.lef
  read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

read_db $::env(DB)
set ::clk_core_period [expr {[info exists ::env(LOOP_PERIOD)] ? $::env(LOOP_PERIOD) : 6.45}]
read_sdc $::env(SDC)
# the routed design with its built tree, the placed one with ideal clocks
if {$::env(SPEF) ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  set wires "routed, [file tail $::env(SPEF)]"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set wires "placed, ideal clocks, estimated wires"
}

# stage name and the register name patterns that start it
set stages {
  result  {u_predict.result_cost* u_predict.result_index* u_predict.result_valid*}
  compare {u_sequencer.result_seen*}
  winner  {u_sequencer.best_cost* u_sequencer.best_index* u_sequencer.best_x* u_sequencer.best_y*}
  bounds  {u_sequencer.u_candidate.bounds_low* u_sequencer.u_candidate.bounds_high* u_sequencer.bounds_valid*}
  job     {u_sequencer.job_*}
}

set failed 0
puts "winner loop, clk_core $::clk_core_period ns, slow corner, $wires"
foreach {stage patterns} $stages {
  set cells {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      if {[get_property [get_property $cell liberty_cell] is_sequential]} {
        lappend cells $cell
      }
    }
  }
  if {[llength $cells] == 0} {
    puts "FAIL $stage: no registers match $patterns"
    set failed 1
    continue
  }
  set paths [find_timing_paths -from $cells -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "FAIL $stage: no timed path from its [llength $cells] registers"
    set failed 1
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set status [expr {$slack >= 0.0 ? "pass" : "FAIL"}]
  if {$status ne "pass"} { set failed 1 }
  puts [format "%s %-8s %4d registers, worst setup slack %+.3f ns, %s -> %s" \
    $status $stage [llength $cells] $slack $start $end]
}
puts [expr {$failed ? "WINNER LOOP SLACK FAIL" : "WINNER LOOP SLACK PASS"}]
