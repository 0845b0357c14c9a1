# Trim of the failing setup paths and of the sample clock's skew
# After the repair stage's three rounds on signoff-21, 4 endpoints still
# failed, -0.087 ns at worst (sync_detect's g_sum[50]), and a fourth round of
# the resizer stopped on more than 20 nets with RSZ-0074. Edits to the data
# paths came out worse once routed: in trial trim-2, taking every rebuffer
# cell out put loads back on weak gates, and buf_4 cells in place of buf_1
# and buf_2 were slower at those loads (-0.217 ns). The failing registers
# are among the earliest sinks of the sample tree, with 0.19 ns of hold and
# 3.9 ns of setup to spare on their own paths, so each takes its clock from
# a cell of TRIM_SKEW_CELLS put in between its leaf net and its clock pin.
# The sample clock's derated skew was 0.604 ns after the repair stage, over
# the 0.6 ns limit, with the leaves behind two of the global-route stage's
# detour buffers as its latest sinks, so those leaves hang from the detour
# buffer's input net again first.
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

# Earliest and latest sample clock pins at the slow corner, with the derates
proc sample_latency {} {
    sta::redirect_string_begin
    report_clock_latency -clock clk_sample -scenes slow -digits 4
    set report [sta::redirect_string_end]
    set section [lindex [regexp -inline {rise -> rise\n(.*?)\n\n} $report] 1]
    if {![regexp {\n\s+([-\d.]+)\s+network latency (\S+)\n\s+([-\d.]+) network latency (\S+)} \
            $section -> earliest first latest last]} {
        error "trim: no sample clock latency report to read"
    }
    return [list $earliest $first $latest $last]
}

# The input pins of a net
proc input_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            incr count
        }
    }
    return $count
}

# Join a buffer's loads to its input net, and take it out
proc remove_buffer {inst} {
    set block [ord::get_db_block]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach load [$output getITerms] {
        if {[$load getInst] ne $inst} {
            $load disconnect
            $load connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    return $input
}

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

# Registers under the setup margin
# Names are taken first, since an edit frees the timing paths. An endpoint
# that is not a register's D pin (an SRAM input) has no clock of its own to
# delay: it is listed with its slack and left to the sign-off timing.
proc registers_under {margin} {
    set registers {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_property $path endpoint]
        if {[get_property $pin lib_pin_name] ne "D"} {
            puts [format "trim: %s left at %.3f ns, not a register's D pin" \
                [get_full_name $pin] [get_property $path slack]]
            continue
        }
        lappend registers [get_full_name [get_cells -of_objects $pin]]
    }
    return $registers
}

# Collect the registers under the setup margin on the extracted wires
set margin $::env(ECO_SETUP_MARGIN)
set registers [registers_under $margin]

# Hang late leaves from above their detour buffer
# A detour buffer goes while the block's latest sample clock pin lies behind
# it, past the skew that TRIM_SKEW_LIMIT allows, and its input net stays
# within the tree's fanout limit.
set changed_nets [dict create]
set skew_limit $::env(TRIM_SKEW_LIMIT)
while 1 {
    lassign [sample_latency] earliest first latest last
    puts [format "trim: sample clock %.3f ns (%s) to %.3f ns (%s), skew %.3f ns" \
        $earliest $first $latest $last [expr {$latest - $earliest}]]
    if {$latest - $earliest <= $skew_limit} {
        break
    }
    set leaf [[[[sta::sta_to_db_pin [get_pins $last]] getNet] getFirstOutput] getInst]
    set feeder [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
    if {![string match clk_sample_detour_buffer_* [$feeder getName]]} {
        puts "trim: the latest pin's leaf [$leaf getName] has no detour buffer above it"
        break
    }
    set above [[$feeder findITerm A] getNet]
    set loads [input_count [[$feeder findITerm X] getNet]]
    if {[input_count $above] - 1 + $loads > $::env(CTS_CLUSTER_SIZE)} {
        puts "trim: [$feeder getName] kept, [$above getName] has no room for its $loads leaves"
        break
    }
    puts "trim: [$feeder getName] taken out, its $loads leaves hang from [$above getName]"
    remove_buffer $feeder
    dict set changed_nets [$above getName] 1
}

# Take out rebuffer cells between buffers on the failing paths
# A rebuffer cell that a buffer drives only adds its delay to the path (a
# sg13g2_buf_1 of 0.144 ns between two sg13g2_buf_8 on the path to g_sum[50]).
set chained {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
        -endpoint_path_count 16 -slack_max $margin] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || [get_property $pin direction] ne "output"} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {![string match rebuffer* [$inst getName]] || [$inst getName] in $chained ||
            [$inst isDoNotTouch] || [llength [[[$inst findITerm X] getNet] getBTerms]]} {
            continue
        }
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            lappend chained [$inst getName]
        }
    }
}
foreach name $chained {
    set inst [$block findInst $name]
    puts "trim: took $name ([[$inst getMaster] getName]) out from behind a buffer"
    dict set changed_nets [[remove_buffer $inst] getName] 1
}

# Add those under the margin after the edits
# The joined nets are timed without wires until the block is routed again,
# so the registers found on the extracted wires keep their place.
set registers [lsort -unique [concat $registers [registers_under $margin]]]
puts "trim: [llength $registers] registers under the setup margin"

# Delay each register's clock
# Every cell of the list is tried in turn. The first that brings setup to the
# margin while hold and the register's own paths keep theirs, and the sample
# clock's skew stays within TRIM_SKEW_LIMIT, stays, or else the one that
# gives the best setup within those bounds.
lassign [sample_latency] earliest
set added {}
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
        lassign [sample_latency] - - latest
        puts [format "trim:   with %s setup %.3f hold %.3f from its clock %.3f ns, sample skew %.3f ns" \
            $master_name $new_setup $new_hold $new_from [expr {$latest - $earliest}]]
        if {$new_hold < $::env(ECO_HOLD_MARGIN) || $new_from < $margin || $latest - $earliest > $skew_limit} {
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
sram_diodes_follow trim
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/8_trim_congestion.rpt
route_detailed 8_trim
foreach name [dict keys $changed_nets] {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        error "trim: $name has no wire after the route"
    }
}

write_db $out/8_trim.odb
puts "trim: wrote $out/8_trim.odb"
