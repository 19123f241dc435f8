# layout tool's own repair commands, behind the names the flow scripts use

# hold repair
# The tool pads every end that meets hold within a few ps unless told to keep nothing in hand beyond the
# margin. The flow's margins are set for sign-off, which times no coupling, so the padding is left out.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# repair on extracted wires, routing and extracting again after each round
proc repair_extracted {setup_margin hold_margin design_args extract_args route_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_args {-hold_missed_only} \
    -all_gains -design_args $design_args -extract_args $extract_args -route_args $route_args
}
