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
# Every cell from a channel macro's outputs to the first flops is held inside
# the channel, and so is the logic behind the pin and BIST registers up to the
# next flops (the bank mux and read registers, the BIST compare and miss
# registers), so that only one miss bit a macro leaves the channel. Each held register's tie cell follows it: left behind, the tie nets
# crossed the inner macro row (42 of the 276 nets that crossed the TM quad's
# inner row at global route).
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
    # The map macros' pin registers are the BIST's too, since synthesis merges
    # the two (tm_dout_q, rm_dout_q). Left out, their bank mux and the BIST
    # compare went free, and 48 wires a macro left the channel, which the
    # detailed router could not clear (124 violations after 20 iterations,
    # run t4).
    set bist_outputs {}
    foreach flop $flops {
        lappend members $flop
        if {![regexp {^u_mbist_|\.(tm|rm)_dout_q} [$flop getName]]} {
            continue
        }
        foreach iterm [$flop getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                lappend bist_outputs [$iterm getNet]
            }
        }
    }
    # The compare and the bank mux behind them, up to the miss and read registers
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

# Buffer every SRAM output at its pin
# An SRAM output may drive 64 fF, and in signoff-1 the outputs drove the whole
# bank mux and the BIST compare over the channel, up to 491 fF. Each output now
# drives one buffer in the first row outside the macro's keep-out, above or
# below the pin as the pin faces, and that buffer drives the read cone. The
# buffers are fixed and kept from repair, so that no later step moves them or
# puts a cell between pin and buffer.
set pin_buffer_master [[ord::get_db] findMaster $::env(SRAM_PIN_BUFFER)]
set buffer_width [$pin_buffer_master getWidth]
set site_width [[lindex [$block getRows] 0] getSpacing]
set core_left [[$block getCoreArea] xMin]
set pin_buffers {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set placed {}
    foreach iterm [$macro getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        set pin_box [$iterm getBBox]
        set x [$pin_box xCenter]
        set above [expr {[$pin_box yCenter] > ([$box yMin] + [$box yMax]) / 2}]

        # Find the row outside the keep-out on the pin's side
        set row_y {}
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {$x < [$row_box xMin] || $x + $buffer_width > [$row_box xMax]} continue
            set y [$row_box yMin]
            if {$above && $y >= [$box yMax] + $halo_dbu && ($row_y eq {} || $y < $row_y)} {
                set row_y $y
                set orient [$row getOrient]
            } elseif {!$above && [$row_box yMax] <= [$box yMin] - $halo_dbu && ($row_y eq {} || $y > $row_y)} {
                set row_y $y
                set orient [$row getOrient]
            }
        }
        if {$row_y eq {}} {
            error "place: no row beside [$macro getName]/[[$iterm getMTerm] getName]"
        }
        set x [expr {$core_left + (($x - $buffer_width / 2 - $core_left) / $site_width) * $site_width}]
        lappend placed [list $x $row_y $orient $iterm]
    }

    # Space the buffers of one row apart
    set last {}
    foreach entry [lsort -integer -index 0 $placed] {
        lassign $entry x y orient iterm
        if {$last ne {} && $x < $last + $buffer_width} {
            set x [expr {$last + $buffer_width}]
        }
        set last $x
        set net [$iterm getNet]
        set name "sram_out_[llength $pin_buffers]"
        insert_buffer -buffer_cell $::env(SRAM_PIN_BUFFER) -net [get_nets [$net getName]] -buffer_name $name
        set buffer {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load getInst] ne $macro} {
                set buffer [$load getInst]
            }
        }
        $buffer setOrient $orient
        $buffer setLocation $x $y
        $buffer setPlacementStatus FIRM
        lappend pin_buffers $buffer
    }
}
foreach buffer $pin_buffers {
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_nets [[[$buffer findITerm A] getNet] getName]]
}
puts "place: [llength $pin_buffers] SRAM output buffers"

# Antenna diodes at the SRAM pins and beside the pin buffers
# The strict antenna rule on the GDS, which sees the gates and metal inside
# the macros, found two SRAM address nets over the ratio in build signoff-23
# (238 on Metal3 and 221 on Metal4, against 200). Every SRAM input and every
# pin buffer gets a diode of its own (flow/scripts/sram_diodes.tcl), fixed
# like the pin buffers, so that no later route can move the fault to another
# net.
place_sram_diodes $::env(MACRO_HALO) $::env(SRAM_DIODE_REACH)

# Place each channel's read logic by its drivers
# A cell of the bank mux, the read registers and the BIST compare is put at
# the mean position of the cells in the cone that drive it, level by level
# from the pin buffers, and kept inside its channel. Clamping global
# placement's positions left the mux levels where the placer had drawn them
# toward the rest of the design, and the first level then drove up to 491 fF
# across the slot (signoff-1).
set position [dict create]
foreach buffer $pin_buffers {
    lassign [$buffer getLocation] x y
    dict set position $buffer [list $x $y]
}
foreach channel $channels {
    lassign $channel name left bottom right top held
    set pending $held
    while {[llength $pending]} {
        set next {}
        set moved {}
        foreach inst $pending {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
                foreach driver [[$iterm getNet] getITerms] {
                    if {[$driver getIoType] ne "OUTPUT"} continue
                    set source [$driver getInst]
                    if {[dict exists $position $source]} {
                        lassign [dict get $position $source] x y
                        lappend xs $x
                        lappend ys $y
                    }
                }
            }
            if {[llength $xs]} {
                set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
                set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
                set master [$inst getMaster]
                set x [expr {min(max($x, $left), $right - [$master getWidth])}]
                set y [expr {min(max($y, $bottom), $top - [$master getHeight])}]
                lappend moved [list $inst $x $y]
            } else {
                lappend next $inst
            }
        }
        if {![llength $moved]} {
            error "place: [llength $next] cells of the $name channel have no driver in the read cone"
        }
        foreach entry $moved {
            lassign $entry inst x y
            $inst setLocation [expr {round($x)}] [expr {round($y)}]
            $inst setPlacementStatus FIRM
            dict set position $inst [list $x $y]
        }
        set pending $next
    }
}

# Each held cell's tie cells beside it
set held_ties {}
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
                    $tie setPlacementStatus FIRM
                    lappend held_ties $tie
                }
            }
        }
    }
}
puts "place: [llength $held_ties] tie cells moved beside their held loads"

# Global placement, timing driven
# The read logic and its ties stay fixed while the placer spreads the rest
# round them, and are legalized with everything else afterwards.
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
    -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)
foreach channel $channels {
    foreach inst [lindex $channel 5] {
        $inst setPlacementStatus PLACED
    }
}
foreach tie $held_ties {
    $tie setPlacementStatus PLACED
}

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

# Repair setup without buffer removal
# Each buffer-removal trial recomputes the area of the whole design, and with
# about 2,000 buffers on the critical cones the first pass ran for over 20
# minutes without finishing an endpoint. The same holds in later stages.
repair_setup $::env(SETUP_MARGIN) 70
sram_diodes_follow place
report_clocks placed_before_legalize

# Legalize
detailed_placement
check_placement -verbose
require_sram_diodes place $::env(SRAM_DIODE_CHECK)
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
