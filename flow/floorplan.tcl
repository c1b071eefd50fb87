source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

read_verilog $::env(NETLIST)
link_design alghero_ec
read_constraints

# utilization of the fixed outline
set block [ord::get_db_block]
set dbu [$block getDefUnits]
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
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um at %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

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

# The stack: the status map and three facing pairs (two luma, one chroma) in
# each column, the status map in the west one only. The output buffer stands
# alone at the foot of the west column and the edge cache at the foot of the
# east one, each with its pins facing the south band. The bands above and
# below the stack are sized from their units' placed cell area.
set pair_height [expr {2 * $wide_height + $pin_channel}]
set pairs_height [expr {3 * $pair_height + 2 * $pair_gap}]
set stack_height [expr {$map_height + $status_map_channel + $pairs_height + $pair_gap + $wide_height}]
set north_band [expr {max($north_band_least, $north_band_cells / ($band_density * $core_width))}]
set south_band [expr {max($south_band_least, $south_band_cells / ($band_density * $core_width))}]
set least_height [expr {$north_band + $stack_height + $south_band}]
puts [format "floorplan: stack %.1f um, north band %.1f um, south band %.1f um, core height %.1f um" \
  $stack_height $north_band $south_band $core_height]
if {$core_height < $least_height || $core_width < 2 * $wide_width + 400.0} {
  error [format "floorplan: the stack and bands need %.0f um of height, the core has %.0f" \
    $least_height $core_height]
}

set site_width 0.48
set row_height 3.78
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
set stack_top [expr {$y1 - $north_band - $spare / 2}]
set stack_bottom [expr {$stack_top - $stack_height}]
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
set west [expr {ceil(($x0 + $column_inset + $pin_offset) / 0.48) * 0.48 - $pin_offset}]
set east [expr {floor(($x1 - $column_inset - $wide_width + $pin_offset) / 0.48) * 0.48 - $pin_offset}]
place_at $status_map $west [expr {$stack_top - $map_height}] R0
set pair_top [expr {$stack_top - $map_height - $status_map_channel}]
set channels {}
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
  lappend channels [list $west_upper $west_lower] [list $east_upper $east_lower]
  set pair_top [expr {$lower_y - $pair_gap}]
}
set foot_top [expr {$pair_top}]
place_at $output_buffer $west [expr {$foot_top - $buffer_height}] R0
place_at $edge_cache $east [expr {$foot_top - $wide_height}] R0
if {abs($foot_top - $wide_height - $stack_bottom) > 0.01} {
  error "floorplan: the stack ends at [expr {$foot_top - $wide_height}], not $stack_bottom"
}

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

# Routing lanes, kept free of logic by the placer: one between each macro
# column and the core edge, which lets the outer ends of the pin channels
# reach the north and south bands, and one along the inner side of each
# column for the nets that run up and down beside it.
set west_bottom [ord::dbu_to_microns [[$output_buffer getBBox] yMin]]
set west_top [ord::dbu_to_microns [[$status_map getBBox] yMax]]
set east_bottom [ord::dbu_to_microns [[$edge_cache getBBox] yMin]]
set east_top [ord::dbu_to_microns [[[lindex $luma 4] getBBox] yMax]]
set west_edge [expr {$west + $wide_width}]
create_blockage -soft -region [list $x0 $west_bottom $west $west_top]
create_blockage -soft -region [list $west_edge $west_bottom [expr {$west_edge + $lane_width}] $west_top]
create_blockage -soft -region [list [expr {$east + $wide_width}] $east_bottom $x1 $east_top]
create_blockage -soft -region [list [expr {$east - $lane_width}] $east_bottom $east $east_top]

# The logic that serves only one pair: the capture registers on its read
# data, and the gates, up to two deep, that drive nothing but its inputs.
proc pair_logic {macros} {
  set own [dict create]
  foreach macro $macros {
    dict set own $macro 1
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          dict set own [$load getInst] 1
        }
      }
    }
  }
  for {set depth 0} {$depth < 2} {incr depth} {
    foreach inst [dict keys $own] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
          continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
          continue
        }
        set source [$driver getInst]
        if {[dict exists $own $source] || [regexp {^sg13g2_(s?dfrbp|tie|slgcp|lgcp)} [[$source getMaster] getName]]} {
          continue
        }
        set private 1
        foreach load [$net getITerms] {
          if {$load ne $driver && ![dict exists $own [$load getInst]]} {
            set private 0
            break
          }
        }
        if {$private} {
          dict set own $source 1
        }
      }
    }
  }
  set cells {}
  foreach inst [dict keys $own] {
    if {![[$inst getMaster] isBlock]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Fence each pin channel for its own pair. Other logic placed there pulled
# its nets through the channel mouth, which has room for little more than
# the pair's own. The fences hold for global placement only.
set index 0
foreach channel $channels {
  lassign $channel upper lower
  set region [odb::dbRegion_create $block "pin_channel_$index"]
  odb::dbBox_create $region [[$upper getBBox] xMin] [[$lower getBBox] yMax] \
    [[$upper getBBox] xMax] [[$upper getBBox] yMin]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region "pin_channel_$index"]
  set members [pair_logic [list $upper $lower]]
  foreach inst $members {
    $group addInst $inst
  }
  puts "floorplan: [llength $members] cells fenced in the channel of [$upper getName] and [$lower getName]"
  incr index
}

save_stage 1_floorplan
