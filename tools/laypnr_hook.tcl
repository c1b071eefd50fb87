# The router's repair also buffers nets against crosstalk, which no limit of
# this block asks for, and at this size that filled the channels: turn it off.
set_signoff_parts -noise_cures 0

# The tree builder spends skew on timing unless a bound is given. Its leaves
# aim at the slew given here, under the 150 ps limit, rather than the 84 ps
# that it takes from the libraries.
set ::cts_options [list -max_skew $::cts_max_skew -max_slew $::cts_leaf_slew]

# repair on extracted wires, routing again after each round
proc repair_routed {extraction {checks {setup hold}}} {
  set options [list -extract_args $extraction]
  if {"hold" in $checks} {
    lappend options -hold_margin $::hold_margin
  } else {
    lappend options -skip_hold
  }

  # A luma capture register takes the SRAM's output straight from its pin,
  # so only a later capture clock can close a narrow miss there.
  if {"setup" in $checks} {
    lappend options -all_gains
  }
  repair_routed_timing {*}$options
}

# the clock trunk keeps to its own layers
proc route_clock_trunk {nets layers} {
  set_net_routing -layers $layers $nets
}
