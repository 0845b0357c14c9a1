# Trim of the failing setup paths
# After the repair stage's three rounds on signoff-21, 4 endpoints still
# failed, -0.087 ns at worst (sync_detect's g_sum[50]), and a fourth round of
# the resizer stopped on more than 20 nets with RSZ-0074. Edits to the data
# paths came out worse once routed: in trial trim-2, taking rebuffer cells
# out put their loads back on weak gates and buf_4 cells in place of buf_1
# and buf_2 were slower at those loads (-0.217 ns). The failing registers
# are among the earliest sinks of the sample tree, with 0.19 ns of hold and
# 3.9 ns of setup to spare on their own paths, so each takes its clock from
# a cell of TRIM_SKEW_CELLS put in between its leaf net and its clock pin.
source flow/scripts/corners.tcl
source flow/scripts/extract.tcl
source flow/scripts/wire_turns.tcl
source flow/scripts/min_area.tcl
read_corners
read_db $out/8_eco.odb
set block [ord::get_db_block]
read_built_constraints
set_parasitics
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
read_extracted 8_eco
report_extracted "trim in"
global_route -start_incremental -congestion_report_file $out/reports/8_trim_congestion.rpt

# Worst setup slack to a register, hold slack to any of its pins and setup
# slack from its clock pin
# Each slack is read before the next search, which frees the last one's paths.
proc register_slacks {name} {
    set slacks {}
    foreach query [list \
            [list -path_delay max -scenes slow -to [get_pins $name/D]] \
            [list -path_delay min -scenes fast -to [get_pins $name/*]] \
            [list -path_delay max -scenes slow -from [get_pins $name/CLK]]] {
        set paths [find_timing_paths {*}$query -group_path_count 1]
        lappend slacks [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
    }
    return $slacks
}

# Collect the registers under the setup margin
# Names are taken first, since an edit frees the timing paths.
set margin $::env(ECO_SETUP_MARGIN)
set registers {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] ne "D"} {
        error "trim: failing endpoint [get_full_name $pin] is not a register's D pin"
    }
    lappend registers [get_full_name [get_cells -of_objects $pin]]
}
puts "trim: [llength $registers] registers under the setup margin"

# Delay each register's clock
# Every cell of the list is tried in turn. The first that brings setup to the
# margin while hold and the register's own paths keep theirs stays, or else
# the one that gives the best setup within those bounds.
set added {}
set changed_nets [dict create]
foreach name $registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    lassign [register_slacks $name] setup hold from
    puts [format "trim: %s setup %.3f hold %.3f from its clock %.3f ns" $name $setup $hold $from]

    set cell_name "[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_skew"
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(TRIM_SKEW_CELLS) 0]] $cell_name]
    set net [odb::dbNet_create $block "${cell_name}_net"]
    $net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $net
    [$cell findITerm A] connect $leaf
    [$cell findITerm X] connect $net
    lassign [$inst getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED

    set best {}
    foreach master_name $::env(TRIM_SKEW_CELLS) {
        $cell swapMaster [[ord::get_db] findMaster $master_name]
        lassign [register_slacks $name] new_setup new_hold new_from
        puts [format "trim:   with %s setup %.3f hold %.3f from its clock %.3f ns" $master_name $new_setup $new_hold $new_from]
        if {$new_hold < $::env(ECO_HOLD_MARGIN) || $new_from < $margin} {
            continue
        }
        if {$best eq "" || [lindex $best 1] < $margin && $new_setup > [lindex $best 1]} {
            set best [list $master_name $new_setup]
        }
    }
    if {$best eq "" || [lindex $best 1] <= $setup} {
        [$cell findITerm A] disconnect
        [$cell findITerm X] disconnect
        $clock_pin disconnect
        $clock_pin connect $leaf
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        puts "trim: $name left as it was"
        continue
    }
    $cell swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    lappend added $cell
    dict set changed_nets [$leaf getName] 1
    dict set changed_nets [$net getName] 1
    puts "trim: $name clocked through [lindex $best 0] ($cell_name)"
}
puts "trim: [llength $added] registers clocked later"

# Legalize the new cells only
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement
connect_supplies

# Collect the nets to route again
# The nets of the cells that abut a new cell in its row go too, since their
# pins can lose their access points beside it.
set reach [$block getDbUnitsPerMicron]
foreach inst $added {
    set box [$inst getBBox]
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box yMin] != [$box yMin] || [$other_box xMax] < [$box xMin] - $reach ||
            [$other_box xMin] > [$box xMax] + $reach} {
            continue
        }
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed_nets [$net getName] 1
            }
        }
    }
}

# Write the wires for the router and patch the islands
# As in the repair stage, the router reads back only wires in the form that
# rewrite_wires_for_router leaves, and unpatched minimum-area islands are
# violations that it works on.
rewrite_wires_for_router $block
set islands [apply_min_area_plan [plan_min_area 8_trim_islands] trim]
foreach island $islands {
    dict set changed_nets [lindex $island 0] 1
}

# Route the changed nets
foreach name [dict keys $changed_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "trim: [dict size $changed_nets] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/8_trim_congestion.rpt
route_detailed 8_trim
foreach name [dict keys $changed_nets] {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        error "trim: $name has no wire after the route"
    }
}

write_db $out/8_trim.odb
puts "trim: wrote $out/8_trim.odb"
