# routed design at one corner
source [file join [file dirname [info script]] routed_timing.tcl]

set block [ord::get_db_block]

# sinks below a net, through the tree's buffers
proc sinks_of {net} {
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
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_*lgcp_* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } else {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# one line a tap: its own tap net and every branch below it
set taps 0
set all {}
puts [format "%-6s %-22s %6s %7s %7s %7s %7s %7s" corner tap sinks trunk least mean most skew]
foreach tap_net [lsort [lmap net [$block getNets] {$net getName}]] {
  if {![string match clock_tap_* $tap_net]} {
    continue
  }
  set name [string range $tap_net 10 end]
  set net [$block findNet $tap_net]
  set driver [[$net getFirstOutput] getInst]
  set trunk [get_property [get_pins "[$driver getName]/A"] arrival_max_rise]
  set arrivals {}
  foreach pin [sinks_of $net] {
    if {[get_property $pin is_register_clock] || [string match */A_CLK [get_full_name $pin]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} {
    puts "FAIL $corner $name: no sinks below the tap"
    exit 1
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "%-6s %-22s %6d %7.3f %7.3f %7.3f %7.3f %7.3f" $corner $name [llength $arrivals] $trunk \
    [lindex $arrivals 0] $mean [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  lappend all {*}$arrivals
  incr taps
}
if {$taps == 0} {
  puts "FAIL $corner: no tap nets"
  exit 1
}
set all [lsort -real $all]
puts [format "%-6s %-22s %6d %7s %7.3f %7s %7.3f %7.3f" $corner all [llength $all] "" \
  [lindex $all 0] "" [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]

# clock cells and wire
set nets 0
set buffers 0
set gates 0
set length 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr nets
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [expr {$length + [$wire getLength]}]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set master [[[$driver getInst] getMaster] getName]
  if {[string match sg13g2_*lgcp_* $master]} {
    incr gates
  } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
    incr buffers
  }
}
puts [format "%-6s clock nets %d, buffers %d, gates %d, wire %.0f um" $corner $nets $buffers $gates \
  [ord::dbu_to_microns $length]]
