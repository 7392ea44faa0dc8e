# Timing, slew and capacitance on the routed wires, with rounds that are undone where they lose
repair_routed_timing -rounds $routed_repair_rounds -more_rounds -setup_margin $routed_setup_margin \
    -hold_margin $routed_hold_margin -extract_args $extract_args -route_args $route_args \
    -design_args [list -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin]
