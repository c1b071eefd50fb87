# The top of the clk_core tree: a root buffer at the pin, a trunk of
# hand-placed buffers up the centre column, and one tap a region. Sinks move
# to the tap of their region, and the unit clock gates are copied once for
# each region whose registers they gate. The tree builder then builds the
# leaves under each tap alone.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set core_middle [expr {($core_x0 + $core_x1) / 2}]

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# macro columns
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set columns {west {} east {}}
foreach macro $macros {
  lassign [box_of $macro] x0 y0 x1 y1
  dict lappend columns [expr {($x0 + $x1) / 2 < $core_middle ? "west" : "east"}] $macro
}
set west_inner [tcl::mathfunc::max {*}[lmap macro [dict get $columns west] {lindex [box_of $macro] 2}]]
set east_inner [tcl::mathfunc::min {*}[lmap macro [dict get $columns east] {lindex [box_of $macro] 0}]]
set stack_top [tcl::mathfunc::max {*}[lmap macro $macros {lindex [box_of $macro] 3}]]
set stack_bottom [tcl::mathfunc::min {*}[lmap macro $macros {lindex [box_of $macro] 1}]]

# Regions, first match wins: pin channels, the status map's channel, the
# open tops and the feet of the columns, then the grid. A channel takes in
# the macro pins on its edges.
set regions {}
proc add_region {name kind box tap} {
  lappend ::regions [dict create name $name kind $kind box $box tap $tap]
}
set tap_inset 6.0
dict for {side members} $columns {
  set column_box [expr {$side eq "west" ? [list $core_x0 $west_inner] : [list $east_inner $core_x1]}]
  lassign $column_box column_x0 column_x1
  set mouth_x [expr {$side eq "west" ? $west_inner + $tap_inset : $east_inner - $tap_inset}]
  set ordered [lsort -decreasing -real -index 1 [lmap macro $members {list $macro [lindex [box_of $macro] 1]}]]
  set ordered [lmap entry $ordered {lindex $entry 0}]
  set pair_tops {}
  set pair_bottoms {}
  for {set index 0} {$index < [llength $ordered] - 1} {incr index} {
    set upper [lindex $ordered $index]
    set lower [lindex $ordered [expr {$index + 1}]]
    lassign [box_of $upper] - upper_y0 - upper_y1
    lassign [box_of $lower] - lower_y0 - lower_y1
    if {[$upper getOrient] eq "R0" && [$lower getOrient] eq "MX"} {
      set name "${side}_channel_[expr {[llength $pair_tops] + 1}]"
      add_region $name channel [list $column_x0 [expr {$lower_y1 - 1.0}] $column_x1 [expr {$upper_y0 + 1.0}]] \
        [list $mouth_x [expr {($lower_y1 + $upper_y0) / 2}]]
      lappend pair_tops $upper_y1
      lappend pair_bottoms $lower_y0
    } elseif {[$upper getOrient] eq "R0" && [$lower getOrient] eq "R0" \
        && [$upper getMaster] ne [$lower getMaster] && $index == 0} {
      add_region "${side}_status_map" channel [list $column_x0 [expr {$lower_y1 - 1.0}] $column_x1 [expr {$upper_y0 + 1.0}]] \
        [list $mouth_x [expr {($lower_y1 + $upper_y0) / 2}]]
    }
  }
  if {[llength $pair_tops] == 0} {
    error "clock top: no pin channel found in the $side column"
  }
  add_region "${side}_top" open [list $column_x0 [tcl::mathfunc::max {*}$pair_tops] $column_x1 $stack_top] {}
  add_region "${side}_foot" open [list $column_x0 $core_y0 $column_x1 [tcl::mathfunc::min {*}$pair_bottoms]] {}
}

# the grid over the centre column and the two bands
proc add_grid {name box columns rows} {
  lassign $box x0 y0 x1 y1
  set width [expr {($x1 - $x0) / $columns}]
  set height [expr {($y1 - $y0) / $rows}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set tile [list [expr {$x0 + $column * $width}] [expr {$y0 + $row * $height}] \
        [expr {$x0 + ($column + 1) * $width}] [expr {$y0 + ($row + 1) * $height}]]
      add_region "${name}_[expr {$row + 1}]_[expr {$column + 1}]" grid $tile \
        [list [expr {$x0 + ($column + 0.5) * $width}] [expr {$y0 + ($row + 0.5) * $height}]]
    }
  }
}
add_grid centre [list $west_inner $stack_bottom $east_inner $stack_top] {*}$clock_grid_centre
add_grid north [list $core_x0 $stack_top $core_x1 $core_y1] {*}$clock_grid_north
add_grid south [list $west_inner $core_y0 $east_inner $stack_bottom] {*}$clock_grid_south

# New cells and nets. A cell never takes the name of a net, which a netlist
# can't hold. A cell at the centre of registers by the core's edge is kept
# inside it, or its clock pin would lie in no region.
proc place_inside {inst x y} {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set x [expr {min(max(round($x / 0.48) * 0.48, $::core_x0), $::core_x1 - $width)}]
  set y [expr {min(max(round($y / 3.78) * 3.78, $::core_y0), $::core_y1 - $height)}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
}
proc make_cell {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  place_inside $inst $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
proc make_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}
proc attach {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# Gates that synthesis inferred from register enables, apart from the unit
# gates of the RTL. Each drives its registers through one cluster buffer of
# its own, placed among them.
proc inferred_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq $::clock_gate_cell \
    && ![string match u_clock_gate_* [$inst getName]]}]
}
set inferred {}
foreach inst [$block getInsts] {
  if {[inferred_gate $inst]} {
    lappend inferred $inst
  }
}
# A gate whose registers lie far apart, as on a wide bus whose bits sit by
# their readers, is copied once for each group of them that fits a free
# cluster's span, since one buffer driving them all broke the clock slew
# limit (layout-8-r13: 330 ps over 1,600 um).
proc split_loads {loads limit} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $limit || [llength $loads] == 1} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_loads [lrange $sorted $half end] $limit]]
}

set gate_buffers {}
set gate_copies 0
set index 0
foreach gate $inferred {
  set output [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend loads [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  set copy 0
  foreach group [split_loads $loads $clock_gate_spread] {
    set x [expr {[::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    if {$copy == 0} {
      set driver $gate
      set driver_output $output
      place_inside $gate $x $y
    } else {
      set driver [make_cell $clock_gate_cell "[$gate getName]_copy$copy" $x $y]
      foreach pin {CLK GATE SCE} {
        attach $driver $pin [[$gate findITerm $pin] getNet]
      }
      set driver_output [make_net "[$gate getName]_copy${copy}_clock"]
      attach $driver GCLK $driver_output
      incr gate_copies
    }
    incr copy
    incr index
    set buffer [make_cell $clock_gate_leaf_cell clock_gated_leaf_${index}_buffer $x $y]
    set leaf [make_net clock_gated_leaf_$index]
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    attach $buffer A $driver_output
    attach $buffer X $leaf
    $driver_output setSigType CLOCK
    lappend gate_buffers $buffer
  }
}
puts "clock top: [llength $inferred] inferred gates, $gate_copies copies for registers far apart"

# clk_core sinks: each pin and the unit gate, if any, that it sits behind
set root_net [[$block findBTerm clk_core] getNet]
set gates {}
set sinks {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $clock_gate_cell && ![inferred_gate $inst]} {
    lappend gates $inst
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend sinks [list $load $inst]
      }
    }
  } elseif {[$iterm isInputSignal]} {
    lappend sinks [list $iterm {}]
  }
}

proc inside {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}
set members [dict create]
set lost 0
foreach sink $sinks {
  lassign $sink iterm gate
  lassign [$iterm getAvgXY] - x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set found ""
  foreach region $regions {
    if {[inside [dict get $region box] $x $y]} {
      set found [dict get $region name]
      break
    }
  }
  if {$found eq ""} {
    puts [format "clock top: sink %s/%s at %.1f %.1f lies in no region" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $x $y]
    incr lost
    continue
  }
  dict lappend members $found [list $iterm $gate $x $y]
}
if {$lost > 0} {
  error "clock top: $lost sinks lie in no region"
}

# A region with more sinks than three levels of the fanout limit can serve
# is split along its longer side into taps of equal count.
set taps {}
foreach region $regions {
  set name [dict get $region name]
  if {![dict exists $members $name]} {
    continue
  }
  set list [dict get $members $name]
  set parts [expr {int(ceil([llength $list] / double($tap_sinks)))}]
  lassign [dict get $region box] x0 y0 x1 y1
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 2 : 3}]
  set list [lsort -real -index $axis $list]
  set size [expr {int(ceil([llength $list] / double($parts)))}]
  for {set part 0} {$part < $parts} {incr part} {
    set share [lrange $list [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    set tap_name [expr {$parts > 1 ? "${name}_[expr {$part + 1}]" : $name}]
    set location [dict get $region tap]
    if {$parts > 1 || $location eq ""} {
      set location [list [::tcl::mathop::/ [::tcl::mathop::+ {*}[lmap entry $share {lindex $entry 2}]] [llength $share]] \
        [::tcl::mathop::/ [::tcl::mathop::+ {*}[lmap entry $share {lindex $entry 3}]] [llength $share]]]
    }
    lappend taps [dict create name $tap_name kind [dict get $region kind] location $location sinks $share]
  }
}
puts "clock top: [llength $sinks] sinks, [llength $gates] unit gates, [llength $inferred] inferred gates, [llength $taps] taps"

# Taps, their free branch and the gate copies. Where a tap also drives gate
# copies, its free branch starts with a buffer of the copy's delay.
set listed {}
set macro_nets {}
set top_cells {}
set top_nets {}
foreach tap $taps {
  set name [dict get $tap name]
  lassign [dict get $tap location] x y
  set buffer [make_cell $clock_tap_cell clock_tap_${name}_buffer $x $y]
  set net [make_net clock_tap_$name]
  attach $buffer X $net
  dict set tap buffer $buffer
  lappend top_cells $buffer
  lappend top_nets $net

  set groups [dict create]
  set macro_pins {}
  foreach entry [dict get $tap sinks] {
    lassign $entry pin gate
    if {[[[$pin getInst] getMaster] isBlock]} {
      lappend macro_pins $pin
    } else {
      dict lappend groups $gate $pin
    }
  }

  # The macros of a region hang on a branch of their own, so that the
  # balance can clock them just ahead of the registers that capture their
  # read data.
  if {[llength $macro_pins] > 0} {
    set branch [make_cell $clock_macro_cell clock_macro_${name}_buffer $x [expr {$y + 3.78}]]
    attach $branch A $net
    set output [make_net clock_macro_$name]
    attach $branch X $output
    foreach pin $macro_pins {
      $pin disconnect
      $pin connect $output
    }
    lappend top_cells $branch
    lappend macro_nets $output
  }
  set offset 0
  dict for {gate pins} $groups {
    set offset [expr {$offset + 8.0}]
    set registers {}
    set gated {}
    foreach pin $pins {
      if {[inferred_gate [$pin getInst]]} {
        lappend gated $pin
      } else {
        lappend registers $pin
      }
    }
    if {$gate eq ""} {
      set source $net
    } else {
      set unit [lindex [split [$gate getName] .] 0]
      set copy [make_cell $clock_gate_cell ${unit}_${name}_cell [expr {$x + $offset}] $y]
      attach $copy CLK $net
      attach $copy GATE [[$gate findITerm GATE] getNet]
      attach $copy SCE [[$gate findITerm SCE] getNet]
      set source [make_net ${unit}_$name]
      attach $copy GCLK $source
      lappend top_cells $copy
      set prefix ${unit}_$name
    }

    # Inferred gates hang on a branch of their own. The free branch beside
    # them, or beside gate copies, starts with a cell of the gate's delay.
    set branches {}
    if {[llength $registers] > 0} {
      if {$gate ne "" && [llength $gated] == 0} {
        set output $source
      } else {
        set cell [expr {$gate ne "" || [llength $gated] > 0 || [dict size $groups] > 1 ? $clock_match_cell : $clock_free_cell}]
        set output_name [expr {$gate eq "" ? "clock_free_$name" : "${prefix}_free"}]
        set branch [make_cell $cell ${output_name}_buffer [expr {$x - 8.0}] [expr {$y + $offset / 4}]]
        attach $branch A $source
        set output [make_net $output_name]
        attach $branch X $output
        lappend top_cells $branch
      }
      lappend branches $output $registers
    }
    if {[llength $gated] > 0} {
      set output_name [expr {$gate eq "" ? "clock_gated_$name" : "${prefix}_gated"}]
      set branch [make_cell $clock_gated_cell ${output_name}_buffer [expr {$x + $offset}] [expr {$y - 3.78}]]
      attach $branch A $source
      set output [make_net $output_name]
      attach $branch X $output
      lappend top_cells $branch
      lappend branches $output $gated
    }
    foreach {output members} $branches {
      foreach pin $members {
        $pin disconnect
        $pin connect $output
      }
      lappend listed $output
    }
  }
  dict set tap cells [expr {[dict size $groups] + ([llength $macro_pins] > 0)}]
  lset taps [lsearch -exact [lmap t $taps {dict get $t name}] $name] $tap
}
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $output
}

# The trunk: a balanced tree of four levels of four, each node at the middle
# of what it drives, kept to the centre column and the bands.
proc legal_x {x y} {
  if {$y > $::stack_bottom && $y < $::stack_top} {
    set low [expr {$::west_inner + $::tap_inset + 4.0}]
    set high [expr {$::east_inner - $::tap_inset - 12.0}]
    set x [expr {min(max($x, $low), $high)}]
  }
  return $x
}
proc split_taps {members ways} {
  if {$ways == 1} {
    return [list $members]
  }
  set xs [lmap tap $members {lindex [dict get $tap location] 0}]
  set ys [lmap tap $members {lindex [dict get $tap location] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    set u [lindex [dict get $a location] $axis]
    set v [lindex [dict get $b location] $axis]
    expr {$u < $v ? -1 : ($u > $v ? 1 : 0)}}} $axis] $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_taps [lrange $sorted 0 [expr {$half - 1}]] [expr {$ways / 2}]] \
    [split_taps [lrange $sorted $half end] [expr {$ways / 2}]]]
}
proc middle_of {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
  return [list [legal_x $x $y] $y]
}
proc build_trunk {members ways level name} {
  set children {}
  if {$ways == 1} {
    foreach tap $members {
      lappend children [list [dict get $tap buffer] [dict get $tap location]]
    }
  } else {
    set index 0
    foreach group [split_taps $members 4] {
      incr index
      lappend children [build_trunk $group [expr {$ways / 4}] [expr {$level + 1}] ${name}_$index]
    }
  }
  set location [middle_of [lmap child $children {lindex $child 1}]]
  set buffer [make_cell $::clock_trunk_cell clock_trunk_${name}_buffer {*}$location]
  set net [make_net clock_trunk_$name]
  attach $buffer X $net
  foreach child $children {
    attach [lindex $child 0] A $net
  }
  lappend ::top_cells $buffer
  lappend ::top_nets $net
  return [list $buffer $location]
}
lassign [build_trunk $taps $clock_trunk_ways 0 centre] centre centre_location

# root buffer at the pin, with repeaters up to the centre of the trunk
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [$pin_box xMin]]
set root [make_cell $clock_trunk_cell clock_root_buffer $pin_x [expr {$core_y0 + 4.0}]]
attach $root A $root_net
set distance [expr {abs([lindex $centre_location 0] - $pin_x) + abs([lindex $centre_location 1] - $core_y0)}]
set repeaters [expr {int($distance / $clock_repeater_distance)}]
set driver $root
lappend top_cells $root
for {set index 1} {$index <= $repeaters} {incr index} {
  set share [expr {double($index) / ($repeaters + 1)}]
  set x [expr {$pin_x + $share * ([lindex $centre_location 0] - $pin_x)}]
  set y [expr {$core_y0 + $share * ([lindex $centre_location 1] - $core_y0)}]
  set repeater [make_cell $clock_trunk_cell clock_spine_${index}_buffer $x $y]
  set net [make_net clock_spine_$index]
  attach $driver X $net
  attach $repeater A $net
  lappend top_cells $repeater
  lappend top_nets $net
  set driver $repeater
}
set net [make_net clock_spine_[expr {$repeaters + 1}]]
attach $driver X $net
attach $centre A $net
lappend top_nets $net
puts "clock top: root, $repeaters spine repeaters, trunk of [llength $top_nets] nets, [llength $listed] leaf nets"

# legal places for the new cells, which then stay where they are
detailed_placement
foreach inst [concat $top_cells $gate_buffers] {
  $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap inst [concat $top_cells $gate_buffers] {$inst getName}]]
set_dont_touch [get_nets [lmap net $top_nets {$net getName}]]

# regions, taps and trunk for the record and the picture
proc place_of {inst} {
  lassign [$inst getLocation] x y
  return [format "%.1f %.1f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set report [open $results/4_clock_top.txt w]
foreach region $regions {
  puts $report "region [dict get $region name] [dict get $region kind] [join [lmap value [dict get $region box] {format %.1f $value}]]"
}
foreach tap $taps {
  puts $report "tap [dict get $tap name] [dict get $tap kind] [place_of [dict get $tap buffer]] [llength [dict get $tap sinks]] [dict get $tap cells]"
}
foreach net $top_nets {
  set driver [[$net getFirstOutput] getInst]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      puts $report "wire [$net getName] [place_of $driver] [place_of [$iterm getInst]]"
    }
  }
}
close $report

# trunk and tap wires at double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $top_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
