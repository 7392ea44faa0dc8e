# Clock tree on the routed wires, extracted as sign-off reads the slow corner
repair_clock_tree -max_slew 0.2 -max_skew 0.4 -extract_args $extract_args -route_args $route_args
