# Floorplan and scan check

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass {message} {
    puts "ok   $message"
}
proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        pass $message
    } else {
        fail $message
    }
}

# Rows of signoff/pending
# A miss whose key has a row there is reported as open and does not fail the
# check, as the sign-off command treats its own pending rows. A row under
# which the check passes fails it, so that a met item leaves the list.
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "signoff/pending"}]
set pending {}
if {[file exists $pending_file]} {
    set stream [open $pending_file r]
    foreach line [split [read $stream] \n] {
        if {[regexp {^([A-Za-z0-9_]+)\s} $line -> key]} {
            lappend pending $key
        }
    }
    close $stream
}
set open 0
proc check_pending {key condition message} {
    global pending open
    set listed [expr {[lsearch -exact $pending $key] >= 0}]
    if {[uplevel 1 [list expr $condition]]} {
        if {$listed} {
            fail "$message, but signoff/pending still lists $key"
        } else {
            pass $message
        }
    } elseif {$listed} {
        puts "OPEN $message (signoff/pending: $key)"
        incr open
    } else {
        fail $message
    }
}

# Read the databases from the start and the end of placement
set out $::env(BUILD_DIR)
foreach file [list $out/3_pdn.odb $out/4_place.odb] {
    if {![file exists $file]} {
        puts "FAIL $file is missing"
        exit 1
    }
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $out/3_pdn.odb
read_db $out/4_place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "check: $out/4_place.odb"

# Utilization, cells and macros over the core
proc utilization {block} {
    set used 0.0
    foreach inst [$block getInsts] {
        set used [expr {$used + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
    set core [$block getCoreArea]
    return [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
}
set target $::env(CORE_UTILIZATION)
set tolerance $::env(UTILIZATION_TOLERANCE)
set start [utilization [[$start_db getChip] getBlock]]
check_pending start_utilization {abs($start - $target) <= $tolerance} \
    [format "utilization at the start of placement %.2f%%, target %s +/- %s" $start $target $tolerance]
puts [format "note utilization after placement and repair %.2f%%" [utilization $block]]

# Outline
set ratio [expr {double([$core dx]) / [$core dy]}]
check {abs($ratio - $::env(CORE_ASPECT)) <= 0.02} [format "core %.1f x %.1f um, %.3f:1 wide" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $ratio]

# Macros by instance path: edge, row and orientation
set planned {
    u_feedforward/u_tm_a_even     RM_IHPSG13_1P_256x48_c2_bm_bist north R0
    u_feedforward/u_tm_a_odd      RM_IHPSG13_1P_256x48_c2_bm_bist north R0
    u_feedforward/u_tm_b_even     RM_IHPSG13_1P_256x48_c2_bm_bist inner MX
    u_feedforward/u_tm_b_odd      RM_IHPSG13_1P_256x48_c2_bm_bist inner MX
    u_feedforward/u_rm_a_even     RM_IHPSG13_1P_256x32_c2_bm_bist south MX
    u_feedforward/u_rm_a_odd      RM_IHPSG13_1P_256x32_c2_bm_bist south MX
    u_feedforward/u_rm_b_even     RM_IHPSG13_1P_256x32_c2_bm_bist inner R0
    u_feedforward/u_rm_b_odd      RM_IHPSG13_1P_256x32_c2_bm_bist inner R0
    u_result_out/u_meas_even      RM_IHPSG13_1P_256x32_c2_bm_bist south MX
    u_result_out/u_meas_odd       RM_IHPSG13_1P_256x32_c2_bm_bist inner R0
    u_harmonic_ident/u_sine       RM_IHPSG13_1P_256x32_c2_bm_bist stack MX
    u_wedge_gen/u_tpl             RM_IHPSG13_1P_256x16_c2_bm_bist east  R0
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
check {[llength $macros] == 12} "[llength $macros] macros, 12 planned"

proc find_macro {path} {
    foreach inst $::macros {
        if {[regexp "(^|\[./\])[string map {/ \[./\]} $path]\[./\]u_macro$" [$inst getName]]} {
            return $inst
        }
    }
    return ""
}
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
set row [expr {round(118.78 * $dbu)}]
foreach {path master place orient} $planned {
    set inst [find_macro $path]
    if {$inst eq ""} {
        fail "$path has no macro"
        continue
    }
    set box [$inst getBBox]
    set label "$path [$inst getOrient]"
    if {[[$inst getMaster] getName] ne $master} {
        fail "$label is a [[$inst getMaster] getName], planned $master"
    }
    if {[$inst getOrient] ne $orient} {
        fail "$label, planned $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "$label is [$inst getPlacementStatus], not fixed"
    }
    set snap [expr {round(3.78 * $dbu)}]
    set outer_top [expr {[$core yMax] - $row}]
    switch $place {
        north { set ok [expr {[$core yMax] - [$box yMax] < $snap}] }
        south { set ok [expr {[$box yMin] - [$core yMin] < $snap}] }
        inner { set ok [expr {abs([$box yMin] - ([$core yMax] - 2 * $row - $channel)) < 2 * $snap || abs([$box yMin] - ([$core yMin] + $row + $channel)) < 2 * $snap}] }
        stack { set ok [expr {abs([$box yMin] - ([$core yMin] + 2 * $row + $channel)) < 2 * $snap}] }
        east  { set ok [expr {[$core xMax] - [$box xMax] < $snap}] }
    }
    if {$place in {north south inner stack} && [$core xMax] - [$box xMax] > 3 * round(596.48 * $dbu)} {
        set ok 0
    }
    if {!$ok} {
        fail "$label is not in its planned row ($place)"
    } else {
        pass "$label in its planned row ($place)"
    }
}

# Macros inside the core, on the grid, apart
set grid [$tech getManufacturingGrid]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set o [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            fail "[$inst getName] overlaps [$other getName]"
        }
    }
}

# Keep-outs: a blockage around every macro, and no cell inside it
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set blockages {}
foreach blockage [$block getBlockages] {
    lappend blockages [$blockage getBBox]
}
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set covered 0
    foreach b $blockages {
        if {[$b xMin] <= [$box xMin] - $halo && [$b yMin] <= [$box yMin] - $halo && [$b xMax] >= [$box xMax] + $halo && [$b yMax] >= [$box yMax] + $halo} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "[$inst getName] has no keep-out of $::env(MACRO_HALO) um"
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set c [$inst getBBox]
    foreach m $macros {
        set box [$m getBBox]
        if {[$c xMin] < [$box xMax] + $halo && [$c xMax] > [$box xMin] - $halo && [$c yMin] < [$box yMax] + $halo && [$c yMax] > [$box yMin] - $halo} {
            incr intruders
        }
    }
}
check {$intruders == 0} "$intruders cells inside a macro keep-out of $::env(MACRO_HALO) um"

# Pins on their edges
set edges {
    west  {clk_sample rst_sample_n smp_valid smp_data*}
    north {cmd_valid cmd_first cmd_data* cmd_ready res_valid res_data*}
    east  {clk_write rst_write_n freq_load freq_word* wr_gate wr_nibble* scan_in_write scan_out_write bist_done_write bist_fail_write}
    south {scan_clk test_mode scan_en scan_in_sample* scan_out_sample* bist_start bist_done_sample bist_fail_sample}
}
set counts [dict create west 0 north 0 east 0 south 0]
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set planned_edge ""
    dict for {edge patterns} $edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set planned_edge $edge
            }
        }
    }
    set pins [$bterm getBPins]
    if {$planned_edge eq "" || [llength $pins] != 1} {
        fail "port $name has no planned edge or [llength $pins] pins"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set edge [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
                    [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
    if {$edge ne $planned_edge} {
        fail "port $name on the $edge edge, planned $planned_edge"
        incr misplaced
    } else {
        dict incr counts $edge
    }
}
check {$misplaced == 0} "pins by edge: [dict get $counts west] west, [dict get $counts north] north, [dict get $counts east] east, [dict get $counts south] south"

# Supply taps and routing layers
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set taps 0
    if {$bterm ne "NULL"} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                    incr taps
                }
            }
        }
    }
    check {$taps == $::env(SUPPLY_TAPS)} "$name has $taps TopMetal1 taps, $::env(SUPPLY_TAPS) planned"
}
set top [lindex [split $::env(ROUTING_LAYERS) -] 1]
check {$top eq "Metal5"} "flow routes signals up to $top, TopMetal1 kept for the supply"
set above 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
                incr above
            }
        }
    }
}
foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] eq "TopMetal2"} {
        incr above
    }
}
check {$above == 0} "$above shapes or track grids on TopMetal2"

# Clock gates and plain flops
set gates 0
set plain {}
set scan {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
        incr gates
    } elseif {[string match sg13g2_sdfrbp* $master]} {
        lappend scan $inst
    } elseif {[regexp {^sg13g2_(dfrbp|dfrbpq|dllr|dlhr)} $master]} {
        lappend plain [$inst getName]
    }
}
check {$gates > 0} "$gates clock gates"
set unexpected 0
foreach name $plain {
    if {![regexp "^([join $::env(SCAN_KEEP_PLAIN) |])\[./\]" $name]} {
        puts "  plain flop $name"
        incr unexpected
    }
}
check {$unexpected == 0} "[llength $scan] scan flops, [llength $plain] plain flops in the root muxes and reset synchronizers"

# Scan chains, traced from each input port to its output port
set chained 0
set chains 0
set inputs {}
foreach bterm [$block getBTerms] {
    if {[string match scan_in_* [$bterm getName]]} {
        lappend inputs $bterm
    }
}
proc next_scan_input {net {depth 0}} {
    set buffers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            return $iterm
        } elseif {[string match sg13g2_and2* $master] && $pin eq "A" && [string match *scan_out* [$inst getName]]} {
            return $iterm
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] && $pin eq "A"} {
            lappend buffers $inst
        }
    }

    # Look behind the buffers and hold delay cells that repair put on the net
    if {$depth < 8} {
        foreach inst $buffers {
            set found [next_scan_input [[$inst findITerm X] getNet] [expr {$depth + 1}]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}
# The port behind a scan output gate, also behind buffers that repair put there
proc output_port {net {depth 0}} {
    foreach port [$net getBTerms] {
        return [$port getName]
    }
    if {$depth < 8} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] eq "INPUT" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                set port [output_port [[$inst findITerm X] getNet] [expr {$depth + 1}]]
                if {$port ne ""} {
                    return $port
                }
            }
        }
    }
    return ""
}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $inputs] {
    set net [$bterm getNet]
    set length 0
    set end ""
    set visited {}
    while {$net ne "NULL" && ![dict exists $visited $net]} {
        dict set visited $net 1
        set iterm [next_scan_input $net]
        if {$iterm eq ""} break
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdfrbp* $master]} {
            incr length
            set net [[$inst findITerm Q] getNet]
        } else {
            set end [output_port [[$inst findITerm X] getNet]]
            break
        }
    }
    if {$end ne "" && $length > 0} {
        incr chains
        incr chained $length
        puts "  chain [$bterm getName] -> $end, $length flops"
    } else {
        fail "chain from [$bterm getName] does not reach a scan output"
    }
}
set planned_chains [expr {$::env(SCAN_CHAINS_SAMPLE) + $::env(SCAN_CHAINS_WRITE)}]
check {$chains == $planned_chains} "$chains scan chains, $planned_chains planned"
check {$chained == [llength $scan]} "$chained of [llength $scan] scan flops on a chain"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
if {$open} {
    puts "check_floorplan: passed, $open open in signoff/pending"
} else {
    puts "check_floorplan: passed"
}
