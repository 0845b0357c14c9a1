# Detailed route
source flow/scripts/corners.tcl
read_corners
read_db $out/6_grt.odb
read_built_constraints
set_parasitics
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# Route and repair antennas
route_detailed 7_route

# Report
estimate_parasitics -global_routing
report_insertion detailed
report_slack detailed
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/7_route_electrical.txt

write_db $out/7_route.odb
puts "route: wrote $out/7_route.odb"
