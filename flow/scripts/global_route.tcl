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
report_slack placed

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

# Put a buffer between a net's driver and the given loads
# The buffer is made and joined in the database at the given point and
# legalized with the next detailed placement. (insert_buffer legalizes each
# buffer as it goes and stops with a floating-point fault in the detailed
# placer on this block.)
proc split_net {net loads master_name name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType SIGNAL
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Buffer the bank mux's first level where it drives the slot
# The first level of each bank mux (an a22oi_1, the kit's only size) sits
# between the even and the odd column's pin buffers and drives the wire
# across the slot to the level at the read register: 80 fF and a 1.06 ns slew
# on the global routes, 96 fF and 1.26 ns extracted, the two failing reads of
# run signoff-5. Repair on the global routes only resizes, and this cell has
# no larger size. Each first-level cell whose output slew on the global
# routes is over the given figure gets a buffer beside it for the wire.
proc buffer_read_mux {slew master} {
    set block [ord::get_db_block]
    set done {}
    set count 0
    foreach inst [$block getInsts] {
        if {![string match sram_out_* [$inst getName]]} continue
        foreach load [[[$inst findITerm X] getNet] getITerms] {
            if {[$load getIoType] ne "INPUT"} continue
            set cell [$load getInst]
            if {[[$cell getMaster] isBlock] || [[$cell getMaster] isSequential] || [dict exists $done [$cell getName]]} continue
            dict set done [$cell getName] 1
            foreach output [$cell getITerms] {
                set net [$output getNet]
                if {[$output getIoType] ne "OUTPUT" || $net eq "NULL"} continue
                if {[get_property [get_pins [$cell getName]/[[$output getMTerm] getName]] slew_max] <= $slew} continue
                set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
                lassign [$cell getLocation] x y
                split_net $net $loads $master "[regsub -all {[^A-Za-z0-9_]} [$cell getName] _]_slot_buffer" $x $y
                incr count
            }
        }
    }
    puts "grt: $count bank mux outputs over $slew ns buffered beside their cells"
}

# Repair on the global routes
# Routed nets detour round the macros, so long nets need buffers that the
# placement estimate did not call for. The resizer reroutes each net that it
# changes, and the incremental route then takes up the nets that
# legalization moved. Slew and capacitance are repaired once more after hold
# repair, whose delay cells drive their whole net.
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_setup $::env(SETUP_MARGIN) $::env(REPAIR_UTILIZATION) 1
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
    -max_utilization $::env(REPAIR_UTILIZATION)
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
# The new nets are made inside the incremental route, whose database hooks
# take them up (made before it, they stopped the detailed placement below
# with a segmentation fault in the router's dirty-net hook).
# Buffers at the SRAM data inputs were tried here too: 35 of them in the TM
# channel's rows put nets of the channel on global routes of 1.7 mm for
# 84 um and slews of up to 4.9 ns (a clean build at commit 756e20c).
global_route -start_incremental
buffer_read_mux $::env(READ_MUX_SLEW) $::env(READ_MUX_BUFFER)
connect_supplies
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out/reports/6_grt_congestion.rpt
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
