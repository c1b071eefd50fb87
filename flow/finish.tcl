source [file join [file dirname [info script]] setup.tcl]
load_stage 5_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 6_final 1
write_verilog $results/6_final.v
write_sdc $results/6_final.sdc

# Merge the cells' and macros' layouts into the routed DEF with KLayout.
set gds_files [list $platform_dir/gds/sg13g2_stdcell.gds]
foreach master $macro_masters {
  lappend gds_files $sram_dir/gds/$master.gds
}
set lef_files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
foreach master $macro_masters {
  lappend lef_files $sram_dir/lef/$master.lef
}
exec klayout -zz -rd def_file=$results/6_final.def -rd gds_out=$results/6_final.gds \
  -rd layer_map=$platform_dir/sg13g2.map -rd lefs=[join $lef_files ,] \
  -rd cells=[join $gds_files ,] -rd allow_empty=$gds_allow_empty \
  -r $flow_dir/stream.py >@ stdout 2>@ stderr
