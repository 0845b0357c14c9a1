# Global route
source flow/scripts/corners.tcl
read_corners
read_db $out/5_cts.odb
set block [ord::get_db_block]
read_built_constraints
set_parasitics
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# Repair timing ahead of routing
# Setup reads about half a nanosecond worse on global routes than on the
# placement estimate, and repair on global routes is too slow at this size,
# so the margins are taken here instead.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -max_utilization $::env(REPAIR_UTILIZATION)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
    -max_utilization $::env(REPAIR_UTILIZATION)
report_slack placed

# Guard the SRAM pins against antennas
# The SRAM abstracts carry no antenna areas, so check_antennas passes nets
# that break the rule in the GDS. Every SRAM input and every gate that an
# SRAM output drives gets a diode of its own beside the pin.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
    upvar diodes diodes diode_master diode_master
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $diode_master sram_antenna_$diodes]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr diodes
}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set bottom [[$macro getBBox] yMin]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm getIoType] eq "INPUT"} {
            add_diode $net [[$iterm getBBox] xCenter] [[$iterm getBBox] yMin]
        } elseif {[$iterm getIoType] eq "OUTPUT"} {
            foreach load [$net getITerms] {
                if {[$load getIoType] eq "INPUT" && ![[[$load getInst] getMaster] isBlock]} {
                    lassign [[$load getInst] getLocation] x y
                    add_diode $net $x $y
                }
            }
        }
    }
}
puts "grt: $diodes diodes at SRAM pins"
connect_supplies
detailed_placement
check_placement

# Route
# Metal2 and Metal3 keep more of their tracks in reserve than the layers
# above, which eases detailed routing in the crowded lower layers.
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion -verbose \
    -congestion_report_file $out/reports/6_grt_first_congestion.rpt
estimate_parasitics -global_routing
report_slack first_routes

# Repair on the global routes and route again
# Routed nets detour round the macros, so long nets need buffers that the
# placement estimate did not call for. Repair with incremental routing
# stopped with GRT-0183 on the SRAM input nets, so the block is routed again
# from scratch instead.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(REPAIR_UTILIZATION)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
    -max_utilization $::env(REPAIR_UTILIZATION)
detailed_placement
check_placement
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion -verbose \
    -congestion_report_file $out/reports/6_grt_congestion.rpt
estimate_parasitics -global_routing
report_insertion routed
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
