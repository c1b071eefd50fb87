source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

read_verilog $::env(NETLIST)
link_design alghero_ec
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# core size from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {sqrt($core_area * $core_aspect)}]
set core_height [expr {$core_width / $core_aspect}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.0f x %.0f um at %.0f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $core_utilization}]]

# macros by query
proc macros_of {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}
set wide RM_IHPSG13_1P_256x64_c2_bm_bist
set luma [macros_of *g_luma* $wide]
set chroma [macros_of *g_chroma* $wide]
set edge_cache [macros_of *edge_cache* $wide]
set output_buffer [macros_of * RM_IHPSG13_1P_64x64_c2_bm_bist]
set status_map [macros_of * RM_IHPSG13_1P_256x16_c2_bm_bist]
if {[llength $luma] != 8 || [llength $chroma] != 4 || [llength $edge_cache] != 1 \
      || [llength $output_buffer] != 1 || [llength $status_map] != 1} {
  error "floorplan: expected 8 luma, 4 chroma and three single macros"
}
proc size_of {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [size_of [lindex $luma 0]] wide_width wide_height
set buffer_height [lindex [size_of $output_buffer] 1]
set map_height [lindex [size_of $status_map] 1]

# The west column sets the height: status map, three facing pairs and the
# edge cache over the output buffer, between the north and south bands.
set pair_height [expr {2 * $wide_height + $pin_channel}]
set stack_height [expr {$map_height + $status_map_channel + 3 * ($pair_height + $pair_gap) \
  + $wide_height + $pin_channel + $buffer_height}]
set least_height [expr {$north_band + $stack_height + $south_band}]
set least_width [expr {2 * $wide_width + 400.0}]
if {$core_height < $least_height || $core_width < $least_width} {
  set scale [expr {max($least_height / $core_height, $least_width / $core_width)}]
  set core_width [expr {$core_width * $scale}]
  set core_height [expr {$core_height * $scale}]
  puts [format "floorplan: core grown to %.0f x %.0f um to hold the macro columns" $core_width $core_height]
}

set site_width 0.48
set row_height 3.78
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set y0 [expr {ceil($core_margin / $row_height) * $row_height}]
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$x1 + $x0}] [expr {$y1 + $y0}]] \
  -core_area [list $x0 $y0 $x1 $y1]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Spare height goes to the two bands alike, so the luma pairs stay central.
set spare [expr {$core_height - $least_height}]
set top [expr {$y1 - $north_band - $spare / 2}]
proc snap {value grid origin} {
  return [expr {$origin + round(($value - $origin) / $grid) * $grid}]
}
proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x [snap $y 3.78 $::y0]] \
    -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

# The pins sit 0.06 um past a multiple of the Metal2 pitch from the macro
# edge, so each column is set 0.06 um short of a track to bring them onto it.
set pin_offset 0.06
set west [expr {ceil(($x0 + $pin_offset) / 0.48) * 0.48 - $pin_offset}]
set east [expr {floor(($x1 - $wide_width + $pin_offset) / 0.48) * 0.48 - $pin_offset}]
place_at $status_map $west [expr {$top - $map_height}] R0
set pair_top [expr {$top - $map_height - $status_map_channel}]
foreach {west_upper west_lower east_upper east_lower} [list \
    [lindex $luma 0] [lindex $luma 1] [lindex $luma 4] [lindex $luma 5] \
    [lindex $luma 2] [lindex $luma 3] [lindex $luma 6] [lindex $luma 7] \
    [lindex $chroma 0] [lindex $chroma 1] [lindex $chroma 2] [lindex $chroma 3]] {
  set upper_y [expr {$pair_top - $wide_height}]
  set lower_y [expr {$upper_y - $pin_channel - $wide_height}]
  place_at $west_upper $west $upper_y R0
  place_at $west_lower $west $lower_y MX
  place_at $east_upper $east $upper_y R0
  place_at $east_lower $east $lower_y MX
  set pair_top [expr {$lower_y - $pair_gap}]
}
set upper_y [expr {$pair_top - $wide_height}]
place_at $edge_cache $west $upper_y R0
place_at $output_buffer $west [expr {$upper_y - $pin_channel - $buffer_height}] MX

# no rows under the macros or in their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Close the gap between the backs of neighbouring pairs, because cells there
# could only reach the rest of the core along the gap.
set macros [concat $luma $chroma $edge_cache $output_buffer $status_map]
foreach lower $macros {
  set lower_box [$lower getBBox]
  foreach upper $macros {
    set upper_box [$upper getBBox]
    set gap [ord::dbu_to_microns [expr {[$upper_box yMin] - [$lower_box yMax]}]]
    set left [expr {max([$upper_box xMin], [$lower_box xMin])}]
    set right [expr {min([$upper_box xMax], [$lower_box xMax])}]
    if {$gap > 0 && $right > $left && $gap < $pin_channel / 2} {
      create_blockage -region [list [ord::dbu_to_microns $left] [ord::dbu_to_microns [$lower_box yMax]] \
        [ord::dbu_to_microns $right] [ord::dbu_to_microns [$upper_box yMin]]]
    }
  }
}

source $flow_dir/pins.tcl
replace_scan_flops

save_stage 1_floorplan
