# Detailed route
source flow/scripts/corners.tcl
read_corners
read_db $out/6_grt.odb
read_built_constraints
set_parasitics
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# Route
set_thread_count $::env(ROUTE_THREADS)
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -output_drc $out/reports/7_route_drc.rpt -verbose 1
set_thread_count $::env(THREADS)

# Repair antennas left by detailed routing
# Each round of repair costs a pass of the router, so it runs only on a
# violation, and again while one is left, up to ANTENNA_ROUNDS rounds.
set round 0
while {[check_antennas -report_file $out/reports/7_route_antenna.txt] > 0 && $round < $::env(ANTENNA_ROUNDS)} {
    incr round
    puts "route: antenna repair round $round"
    repair_antennas sg13g2_antennanp -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
    check_placement
    set_thread_count $::env(ROUTE_THREADS)
    detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) \
        -output_drc $out/reports/7_route_drc.rpt -verbose 1
    set_thread_count $::env(THREADS)
}

# Report
estimate_parasitics -global_routing
report_insertion detailed
report_slack detailed
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/7_route_electrical.txt

write_db $out/7_route.odb
puts "route: wrote $out/7_route.odb"
