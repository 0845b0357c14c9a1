# Trim of the failing setup paths
# After the repair stage's three rounds on signoff-21, 4 endpoints still
# failed, -0.087 ns at worst (sync_detect's g_sum[50]), and a fourth round of
# the resizer stopped on more than 20 nets with RSZ-0074. Those paths ran
# through rebuffer cells of earlier setup repairs (a sg13g2_buf_1 between two
# sg13g2_buf_8, 0.144 ns) and through sg13g2_buf_1 and _2 cells of up to
# 0.26 ns each. This stage works without the resizer: each rebuffer cell on a
# path under the setup margin is taken out in the database, its loads joined
# to its input net, and each buf_1 or buf_2 left on such a path takes
# TRIM_BUFFER. No cell is moved: in trial trim-1 a gate set down at its load
# left its buf_1 driver on a 177 um wire and the path fell to -0.217 ns.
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

# Collect the buffers on the failing paths
# Names are taken first, since an edit frees the timing paths.
set rebuffers [dict create]
set small [dict create]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
        -endpoint_path_count 16 -slack_max $::env(ECO_SETUP_MARGIN)] {
    set endpoint [get_full_name [get_property $path endpoint]]
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master] || [$inst isDoNotTouch] ||
            [[[$inst findITerm A] getNet] getSigType] eq "CLOCK"} {
            continue
        }
        if {[string match rebuffer* $name]} {
            dict set rebuffers $name $endpoint
        } elseif {$master in {sg13g2_buf_1 sg13g2_buf_2}} {
            dict set small $name $endpoint
        }
    }
}

# Take the rebuffer cells out
global_route -start_incremental -congestion_report_file $out/reports/8_trim_congestion.rpt
set changed_nets [dict create]
set removed 0
dict for {name endpoint} $rebuffers {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {[$input isDoNotTouch] || [$output isDoNotTouch] || [llength [$output getBTerms]]} {
        if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
            dict set small $name $endpoint
        }
        continue
    }
    foreach load [$output getITerms] {
        if {[$load getInst] ne $inst} {
            $load disconnect
            $load connect $input
        }
    }
    dict set changed_nets [$input getName] 1
    puts "trim: took $name ([[$inst getMaster] getName]) off the path to $endpoint"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
}
puts "trim: [dict size $rebuffers] rebuffer cells on failing paths, $removed taken out"

# Size the small buffers up
set master [[ord::get_db] findMaster $::env(TRIM_BUFFER)]
set resized {}
dict for {name endpoint} $small {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set old [[$inst getMaster] getName]
    if {![$inst swapMaster $master]} {
        error "trim: $name could not take $::env(TRIM_BUFFER)"
    }
    lappend resized $inst
    puts "trim: $name from $old to $::env(TRIM_BUFFER) on the path to $endpoint"
}
puts "trim: [llength $resized] buffers sized up"

# Legalize the resized cells only
set before [dict create]
set held {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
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
# A resized cell's nets go, and so do those of the cells that abut it in its
# row, whose pins can lose their access points beside the wider cell.
set reach [$block getDbUnitsPerMicron]
foreach inst $resized {
    set box [$inst getBBox]
    if {[$inst getLocation] ne [dict get $before [$inst getName]]} {
        puts "trim: [$inst getName] moved to [$inst getLocation]"
    }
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

# Extract and report
extract_routed 8_trim
report_extracted trim
report_insertion trim
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/8_trim_electrical.txt

write_db $out/8_trim.odb
puts "trim: wrote $out/8_trim.odb"
