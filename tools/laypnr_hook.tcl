# The router's repair also buffers nets against crosstalk, which no limit of
# this block asks for, and at this size that filled the channels: turn it off.
set_signoff_parts -noise_cures 0

# The tree builder spends skew on timing unless a bound is given.
set ::cts_options [list -max_skew $::cts_max_skew]

# repair on extracted wires, routing again after each round
proc repair_routed {extraction} {
  repair_routed_timing -hold_margin $::hold_margin -extract_args $extraction
}
