source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
load_stage 2_pdn

# first pass without pins, to stitch the chains by location
global_placement -skip_io -density $place_density
stitch_scan_chains

# pins again, now next to the placed logic, then the full placement
source $flow_dir/pins.tcl
global_placement -timing_driven -density $place_density

# inferred clock gates to the middle of their registers
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell || [string match u_clock_gate_* [$inst getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lassign [[$load getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  $inst setLocation [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# The channel fences go once the logic is spread, so that ties, repair
# buffers, the tree and hold delay cells can still be put next to the pins.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
detailed_placement
repair_timing -setup

# Sign-off wants a buffer at every port, and later repairs took out some.
set_dont_touch [get_cells {input* output*}]

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place 1
