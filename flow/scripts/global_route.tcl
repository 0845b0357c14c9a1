# Global route
source flow/scripts/corners.tcl
read_corners
read_db $out/5_shift.odb
set block [ord::get_db_block]
read_built_constraints
set_parasitics
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# Repair timing ahead of routing
# Setup reads about half a nanosecond worse on global routes than on the
# placement estimate, and repair on global routes is too slow at this size,
# so the margins are taken here instead.
estimate_parasitics -placement
repair_setup $::env(ROUTE_SETUP_MARGIN) $::env(REPAIR_UTILIZATION)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
    -max_utilization $::env(REPAIR_UTILIZATION)
repair_design
# Legalize the new buffers before the first route
# Unlegalized, 188 new or moved cells stood off their rows and 14 hold buffers
# on a macro at the first route of signoff-11's flow, which then ran their
# nets through blocked gcells. Legalized first, the route left 29 gcells of
# overflow where it had left 45 (runs t4 and t3).
detailed_placement
report_slack placed

# Route
# Metal2 and Metal3 keep more of their tracks in reserve than the layers
# above, which eases detailed routing in the crowded lower layers.
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The router writes every later congestion report of the process under the
# name given here and ignores the one given with -end_incremental, so the
# final report's name is given here and the first route's copy is moved aside.
set congestion_report $out/reports/6_grt_congestion.rpt
file delete $congestion_report
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion -verbose \
    -congestion_report_file $congestion_report
if {[file exists $congestion_report]} {
    file rename -force $congestion_report $out/reports/6_grt_first_congestion.rpt
}
estimate_parasitics -global_routing
report_slack first_routes

# Repair on the global routes
# Routed nets detour round the macros, so long nets need buffers that the
# placement estimate did not call for. The resizer reroutes each net that it
# changes, and the incremental route then takes up the nets that
# legalization moved. Slew and capacitance are repaired once more after hold
# repair, whose delay cells drive their whole net.
# Both incremental routes may leave overflow, which the detailed router clears:
# with the map reads registered at the pins, the first one stopped with
# GRT-0232 on 45 gcells of overflow left by the first route (run t3).
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_setup $::env(SETUP_MARGIN) $::env(REPAIR_UTILIZATION) 1
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
    -max_utilization $::env(REPAIR_UTILIZATION)
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
global_route -start_incremental
detailed_placement
check_placement
# With a Metal5 tie bar in every row (commit 68ed4b2) the TM quad's slot kept
# five gcells of overflow after the second incremental route, which then
# stopped with GRT-0232 (clean build of commit e7da2ea). The report names what
# is left.
file delete $congestion_report
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
estimate_parasitics -global_routing
report_insertion routed
report_arrival_spread routed clk_sample
report_slack routed

# Check antennas
# Repair waits for the detailed routes, because its reroute of the changed
# nets stalls on global routes that still carry overflow.
check_antennas -report_file $out/reports/6_grt_antenna.txt

# Report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/6_grt_electrical.txt
report_checks -path_delay max -group_path_count 5 -format end > $out/reports/6_grt_setup.txt
report_checks -path_delay min -group_path_count 5 -format end > $out/reports/6_grt_hold.txt

write_db $out/6_grt.odb
puts "grt: wrote $out/6_grt.odb"
