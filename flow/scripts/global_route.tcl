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
sram_diodes_follow grt
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion -verbose \
    -congestion_report_file $congestion_report
if {[file exists $congestion_report]} {
    file rename -force $congestion_report $out/reports/6_grt_first_congestion.rpt
}
estimate_parasitics -global_routing
report_slack first_routes
report_arrival_spread first_routes clk_sample

# Feed the sample leaves behind a detour from higher up the tree
# The placement estimate draws a net straight across a macro row, so the tree
# builder feeds leaf buffers in the channels between facing macro rows from
# a driver on the far side of a row. The route goes round the row's end: in
# signoff-14 one such feed net had 1,488 um of wire, and the leaf buffers at
# its far end took their input 0.19 ns after the median leaf and gave their
# registers the latest sample clock of the block (0.30 ns after the median
# register, run arrivals-14).
# Measured on the first global routes, each leaf buffer whose latest
# register lies more than CLOCK_DETOUR_LATE after the median register is late.
# The late leaves under one feeding buffer get a buffer of their own beside
# the buffer that drives the feeder, fed from that buffer's input net, which
# leaves out its stage and takes the detour off the net of the other leaves.
# Where that stage is worth more than the leaves' lateness, as where a
# feeder hangs from a much higher level, the own buffer goes beside the
# feeder instead and only takes the detour off the shared net. A group
# larger than the fanout limit is split, and where the net above has no room
# the own buffer goes beside the feeder. A second pass on the new routes
# stopped the timing repair after it with EST-0104 (trial grt-det-4), so
# there is one.
set ::detour_buffers 0
proc sample_arrivals {clock} {
    set arrivals {}
    set by_leaf [dict create]
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        lappend arrivals $arrival
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set leaf [$driver getInst]
        if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} continue
        if {![dict exists $by_leaf $leaf] || [dict get $by_leaf $leaf] < $arrival} {
            dict set by_leaf $leaf $arrival
        }
    }
    set arrivals [lsort -real $arrivals]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    return [list $median $by_leaf]
}

proc tree_buffer_above {inst} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set above [$driver getInst]
    if {![string match sg13g2_buf_* [[$above getMaster] getName]]} { return "" }
    return $above
}

proc input_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { incr count }
    }
    return $count
}

proc pin_arrival {inst} {
    return [get_property [get_pins "[$inst getName]/A"] arrival_max_rise]
}

proc hang_detour_leaves {clock late} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_CELL)]
    set limit $::env(CTS_CLUSTER_SIZE)
    lassign [sample_arrivals $clock] median by_leaf

    # Group the late leaves by their feeding buffer
    set groups [dict create]
    set worst [dict create]
    dict for {leaf arrival} $by_leaf {
        if {$arrival <= $median + $late} continue
        set feeder [tree_buffer_above $leaf]
        if {$feeder eq ""} {
            puts [format "grt: %s at %.3f ns kept, fed from no tree buffer" [$leaf getName] $arrival]
            continue
        }
        dict lappend groups $feeder $leaf
        if {![dict exists $worst $feeder] || [dict get $worst $feeder] < $arrival} {
            dict set worst $feeder $arrival
        }
    }
    puts [format "grt: median %s register %.3f ns, leaf buffers later than %.3f ns under %d feeders" \
        $clock $median [expr {$median + $late}] [dict size $groups]]

    set moved 0
    dict for {feeder group} $groups {
        set excess [expr {[dict get $worst $feeder] - $median}]
        set upper [tree_buffer_above $feeder]
        set gain 0.0
        if {$upper ne ""} {
            set gain [expr {[pin_arrival $feeder] - [pin_arrival $upper]}]
        }
        # The stage above is worth taking only while it leaves the leaves
        # no earlier than the median register. The stage's delay is a lower
        # bound of what it gains: leaves that it would take ahead of the median
        # came out at the block's earliest in a trial (run grt-det-3).
        if {$upper ne "" && $gain <= $excess} {
            set beside $upper
        } else {
            set beside $feeder
        }
        set chunks [expr {([llength $group] + $limit - 1) / $limit}]
        set source [[$beside findITerm A] getNet]
        if {[input_count $source] + $chunks > $limit && $beside ne $feeder} {
            set beside $feeder
            set source [[$beside findITerm A] getNet]
        }
        if {[input_count $source] + $chunks > $limit} {
            puts "grt: [llength $group] late leaves under [$feeder getName] kept, [$source getName] has no room"
            continue
        }
        lassign [$beside getLocation] x y
        for {set k 0} {$k < $chunks} {incr k} {
            set count [incr ::detour_buffers]
            set net [odb::dbNet_create $block clk_sample_detour_$count]
            $net setSigType CLOCK
            set inst [odb::dbInst_create $block $master clk_sample_detour_buffer_$count]
            [$inst findITerm A] connect $source
            [$inst findITerm X] connect $net
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach leaf [lrange $group [expr {$k * $limit}] [expr {($k + 1) * $limit - 1}]] {
                set pin [$leaf findITerm A]
                $pin disconnect
                $pin connect $net
                incr moved
            }
        }
        puts [format "grt: %d leaf buffers %.3f ns late under %s fed from %s beside %s (stage %.3f ns)" \
            [llength $group] $excess [$feeder getName] [$source getName] [$beside getName] $gain]
    }
    return $moved
}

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
set detour_hung [hang_detour_leaves clk_sample $::env(CLOCK_DETOUR_LATE)]
puts "grt: $detour_hung late sample leaf buffers fed anew"
connect_supplies
detailed_placement
sram_diodes_follow grt
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_arrival_spread detours clk_sample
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
sram_diodes_follow grt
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
