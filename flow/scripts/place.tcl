# Placement
source flow/scripts/common.tcl
source flow/scripts/scan_stitch.tcl
read_kit
read_db $out/3_pdn.odb
set block [ord::get_db_block]
read_constraints $::env(FUNC_SDC)
set_parasitics
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
set_dont_use [get_lib_cells {sg13g2_sighold sg13g2_antennanp sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdfbbp_1}]

# Record utilization at the start of placement
proc utilization {} {
    set block [ord::get_db_block]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match *fill* [$master getName]]} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    return [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
}
set start_utilization [utilization]
puts [format "place: utilization at start %.2f%%" $start_utilization]

# Give every tied pin its own tie cell, since the kit's flops without a
# reset and the SRAMs' tied inputs would otherwise share one cell each way
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# Keep each macro channel's read logic in the channel
# A map read has about 1 ns after the SRAM's clock-to-output for the bank mux
# and wire. Left free, the placer drew the read registers toward the logic
# they feed and global routing then detoured the mux outputs by up to 900 um.
# The bank mux and the read registers, every cell from a channel macro's
# outputs to the first flops, are held inside the channel. With
# HOLD_BIST_COMPARE = 1 the BIST registers behind the macros, their compare and
# the miss registers are held there too, so that only one miss bit a macro
# leaves the channel. Each held register's tie cell follows it: left behind,
# the tie nets crossed the inner macro row (42 of the 276 nets that crossed
# the TM quad's inner row at global route).
proc forward_cone {nets} {
    set cells {}
    set flops {}
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            # The scan path to the next flop of a chain is not part of the cone
            if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] in {SCD SCE}} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[dict exists $seen $inst] || [$master isBlock]} continue
            dict set seen $inst 1
            if {[$master isSequential]} {
                lappend flops $inst
                continue
            }
            lappend cells $inst
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [list $cells $flops]
}

set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set halo_dbu [expr {round($::env(MACRO_HALO) * $dbu)}]
set channels {}
foreach {channel pattern} {north {u_tm_[ab]_(even|odd)} south {u_rm_[ab]_(even|odd)|u_meas_(even|odd)}} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "($pattern)\[./\]u_macro$" [$inst getName]]} {
            lappend macros $inst
        }
    }

    # Channel box between the rows' keep-outs
    set x1 {}
    set x2 {}
    set tops {}
    set bottoms {}
    foreach inst $macros {
        set box [$inst getBBox]
        lappend x1 [$box xMin]
        lappend x2 [$box xMax]
        lappend tops [$box yMax]
        lappend bottoms [$box yMin]
    }
    set tops [lsort -integer -unique $tops]
    set bottoms [lsort -integer -unique $bottoms]
    set channel_bottom [expr {[lindex $tops 0] + $halo_dbu}]
    set channel_top [expr {[lindex $bottoms end] - $halo_dbu}]
    set channel_left [tcl::mathfunc::min {*}$x1]
    set channel_right [tcl::mathfunc::max {*}$x2]

    # Read cone up to the first registers, without the BIST registers
    set outputs {}
    foreach inst $macros {
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                lappend outputs [$iterm getNet]
            }
        }
    }
    lassign [forward_cone $outputs] cells flops
    set members $cells
    set bist_outputs {}
    foreach flop $flops {
        if {![string match u_mbist_* [$flop getName]]} {
            lappend members $flop
        } elseif {$::env(HOLD_BIST_COMPARE)} {
            lappend members $flop
            foreach iterm [$flop getITerms] {
                if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                    lappend bist_outputs [$iterm getNet]
                }
            }
        }
    }
    # The compare behind the BIST registers, up to the miss registers
    if {[llength $bist_outputs]} {
        lassign [forward_cone $bist_outputs] cells flops
        lappend members {*}$cells {*}$flops
    }
    set held [lsort -unique $members]
    lappend channels [list $channel $channel_left $channel_bottom $channel_right $channel_top $held]
    puts [format "place: %s channel %.1f to %.1f um wide, %.1f to %.1f um high, %d cells to hold" $channel \
        [expr {$channel_left / $dbu}] [expr {$channel_right / $dbu}] \
        [expr {$channel_bottom / $dbu}] [expr {$channel_top / $dbu}] [llength $held]]
}

# Global placement, timing driven
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
    -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

# Move the read logic into its channel
# A region for the placer made it diverge (GPL-0305), so the cells are
# clamped into the channel after global placement and legalized with the rest.
foreach channel $channels {
    lassign $channel name left bottom right top held
    foreach inst $held {
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set x [expr {min(max($x, $left), $right - $width)}]
        set y [expr {min(max($y, $bottom), $top - [[$inst getMaster] getHeight])}]
        $inst setLocation $x $y
    }
}

# Each held cell's tie cells beside it
set ties_moved 0
foreach channel $channels {
    foreach inst [lindex $channel 5] {
        lassign [$inst getLocation] x y
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[llength [$net getITerms]] != 2} continue
            foreach other [$net getITerms] {
                set tie [$other getInst]
                if {$tie ne $inst && [[$tie getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
                    $tie setLocation $x $y
                    incr ties_moved
                }
            }
        }
    }
}
puts "place: $ties_moved tie cells moved beside their held loads"

# Restitch the chains by location
stitch_scan location

# Buffer the ports
# buffer_ports skips inputs under case analysis, so the two mode inputs get
# their buffers one by one.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach port {test_mode scan_en} {
    set net [[$block findBTerm $port] getNet]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -buffer_name ${port}_port_buffer
}

# Repair at placement
# The mode inputs are constant under case analysis, and repair_design leaves
# constant nets alone. They are freed for this step so that the scan enable
# and the mode nets get their buffer trees.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization 70
report_clocks placed_before_legalize

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
check_endpoints

# Report
set channel [open $out/reports/4_place.txt w]
puts $channel [format "utilization_start_pct %.2f" $start_utilization]
puts $channel [format "utilization_placed_pct %.2f" [utilization]]
close $channel
report_clocks placed
report_design_area
foreach clock {clk_sample clk_write} {
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -path_group $clock \
        -fields {fanout cap slew} -format end > $out/reports/4_place_$clock.txt
    report_checks -path_delay max -path_group $clock -fields {fanout cap slew} -digits 3 >> $out/reports/4_place_$clock.txt
}
report_checks -path_delay max -group_path_count 5 -format end > $out/reports/4_place_other.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/4_place_electrical.txt

write_db $out/4_place.odb
puts "place: wrote $out/4_place.odb"
