# Repair on the routed block
# Each of ECO_ROUNDS rounds extracts the routed wires, repairs slew,
# capacitance, setup and hold on them, legalizes only new and resized cells,
# and routes again only the nets that changed, the nets of their row
# neighbours, and the nets of the minimum-area islands that other nets box in
# (the patch stage cannot patch those; routed again, they mostly get room).
# A net that a round changes is timed without wires until the round's route
# is extracted, so the next round sees what the change really gave.
source flow/scripts/corners.tcl
source flow/scripts/extract.tcl
source flow/scripts/wire_turns.tcl
source flow/scripts/min_area.tcl
read_corners
read_db $out/7_route.odb
set block [ord::get_db_block]
read_built_constraints
set_parasitics
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# Record cells and connections
proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_pins {} {
    set state [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set state [$net getName] [lsort $pins]
    }
    return $state
}

# Put a buffer between a net's driver and all its loads, beside the driver
# The buffer is made and joined in the database and legalized with the
# detailed placement below.
proc split_net {net driver master_name name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType SIGNAL
    foreach load [$net getITerms] {
        if {$load ne $driver} {
            $load disconnect
            $load connect $output
        }
    }
    foreach port [$net getBTerms] {
        $port disconnect
        $port connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    lassign [[$driver getInst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Buffer slow outputs on the failing setup paths
# The first level of a bank mux (an a22oi_1, the kit's only size) drives the
# wire across the slot to the level at the read register: 96 fF and a
# 1.26 ns slew on the extracted wires of run signoff-7, the read that failed
# by 0.134 ns. The resizer has no larger size for it and its rebuffering
# stopped on these nets (RSZ-0075). Each output of a logic cell on a path
# under the setup margin whose slew is over the given figure gets a buffer
# beside the cell that drives the net for it.
proc buffer_slow_outputs {margin slew master} {
    set block [ord::get_db_block]
    set done [dict create]
    foreach path [failing_paths $margin] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set inst [slow_logic_output $pin $slew]
            if {$inst eq "NULL"} {
                continue
            }
            set iterm [$inst findITerm [get_property $pin lib_pin_name]]
            set net [$iterm getNet]
            if {$net eq "NULL" || [dict exists $done [$net getName]]} {
                continue
            }
            dict set done [$net getName] 1
            set name "[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_eco_buffer"
            split_net $net $iterm $master $name
            puts [format "eco: buffered %s (slew %.3f ns) on the path to %s" [get_full_name $pin] \
                [get_property $pin slew_max] [get_full_name [get_property $path endpoint]]]
        }
    }
    puts "eco: [dict size $done] slow outputs buffered"
}

# The violators of one electrical check, each as {instance pin limit value}
proc check_violators {check} {
    sta::redirect_string_begin
    report_check_types $check -violators
    set report [sta::redirect_string_end]
    set violators {}
    foreach line [split $report \n] {
        if {[regexp {^(\S+)/(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> inst_name pin_name limit value]} {
            lappend violators [list $inst_name $pin_name $limit $value]
        }
    }
    return $violators
}

# The database instance of a timing name
# The database keeps the netlist's escaped brackets (a\[3\]) that STA names
# print without.
proc db_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

# The setup paths under the margin (ns) at the slow corner, the given number
# of the worst to each endpoint
proc failing_paths {margin {per_endpoint 1}} {
    return [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
        -endpoint_path_count $per_endpoint -slack_max $margin]
}

# The database instance whose output pin is a slow logic output
# Returns NULL unless the pin is an output slower than the given figure (ns)
# of a standard cell that is neither a buffer, an inverter nor a register,
# and that no earlier step of the stage has moved.
proc slow_logic_output {pin slew} {
    if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= $slew} {
        return NULL
    }
    set cell [get_cells -of_objects $pin]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        return NULL
    }
    set inst [db_inst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] ||
        [dict exists $::eco_moved [$inst getName]]} {
        return NULL
    }
    return $inst
}

# Move slow single-load drivers on the failing setup paths to their load
# In the clean build of commit c4f187f the read that failed sign-off by
# 0.155 ns ran from an SRAM output's pin buffer (a sg13g2_buf_4) 365 um to
# the bank mux's first level, a sg13g2_a22oi_1 (the kit's only size), which
# then drove 140 um on to the second level: 45.9 fF and a 0.63 ns slew,
# 0.628 ns of the path. A buffer at its output (run eco-7) came out worse,
# -0.217 ns, since legalization left the new buffer at the far end with the
# gate still driving the wire. Here each combinational cell on a path under
# the setup margin whose output slew is over the given figure and whose net
# has one load in a standard cell is set down at that load, so that the
# long wire moves to its inputs, whose drivers are stronger. The detailed
# placement below legalizes it; the round then routes its nets again.
# Every failing path to an endpoint is taken, not only the worst: in run
# eco-8, which took the worst alone, the first-level gate of one pair of
# macros moved, and the other pair's gate into the same second level then
# failed instead (-0.046 ns).
proc place_weak_drivers {margin slew} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach path [failing_paths $margin 16] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set inst [slow_logic_output $pin $slew]
            if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
                continue
            }
            set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]]} {
                continue
            }
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] ne $inst} {
                    lappend loads [$iterm getInst]
                }
            }
            if {[llength $loads] != 1 || [[[lindex $loads 0] getMaster] isBlock]} {
                continue
            }
            set load [lindex $loads 0]
            lassign [$inst getLocation] x y
            lassign [$load getLocation] load_x load_y
            set distance [expr {(abs($load_x - $x) + abs($load_y - $y)) / double($dbu)}]
            $inst setLocation $load_x $load_y
            dict set ::eco_moved [$inst getName] 1
            puts [format "eco: moved %s (slew %.3f ns) %.1f um to its load %s on the path to %s" \
                [$inst getName] [get_property $pin slew_max] $distance [$load getName] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
}

# Remove the buffers that drive nothing
# The scan restitch of the placement stage leaves a buffer with no load where
# placement had buffered a flop's output for the scan input of the next one
# (58 buffers in signoff-11, place29492 to place32747). Removed at placement,
# they changed the first global route enough to stop it with GRT-0232, so they
# go here, where the round routes their input nets again. The tree builder's
# dummy loads have no output net and stay. A buffer that fed only removed ones
# goes in the next pass.
proc remove_unloaded_buffers {} {
    set block [ord::get_db_block]
    set removed {}
    set count -1
    while {[llength $removed] != $count} {
        set count [llength $removed]
        foreach inst [$block getInsts] {
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
                continue
            }
            set net [[$inst findITerm X] getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] ||
                [llength [$net getITerms]] > 1} {
                continue
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
    puts "eco: [llength $removed] buffers that drive nothing removed: $removed"
}

# An output pin's max_capacitance in the slow library, in pF
# OpenSTA has no Tcl query for a library pin's limit, so the file is read
# once. A pin with no limit of its own takes the library's default.
proc lib_max_capacitance {cell_name pin_name} {
    if {![info exists ::lib_caps]} {
        set ::lib_caps [dict create]
        set file [open $::env(SLOW_LIB)]
        set cell {}
        set pin {}
        while {[gets $file line] >= 0} {
            if {[regexp {^\s*default_max_capacitance\s*:\s*([\d.]+)} $line -> value]} {
                dict set ::lib_caps default $value
            } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
                set pin {}
            } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
            } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([\d.]+)} $line -> value]} {
                dict set ::lib_caps $cell/$pin $value
            }
        }
        close $file
        if {![dict exists $::lib_caps default] || [dict size $::lib_caps] < 50} {
            error "eco: no capacitance limits read from $::env(SLOW_LIB)"
        }
    }
    if {[dict exists $::lib_caps $cell_name/$pin_name]} {
        return [dict get $::lib_caps $cell_name/$pin_name]
    }
    return [dict get $::lib_caps default]
}

# Resize drivers over their capacitance limit
# In the clean build of commit c4f187f two outputs stayed over the limit
# through every round: a sg13g2_sdfrbpq_1 at 318 fF and a sg13g2_buf_1 at
# 309 fF, both against 300 fF. repair_design reported them (RSZ-0036) and
# left them, its rebuffering failing on them (RSZ-0075). Each driver over
# its limit after repair_design takes the smallest size of its family (the
# same name with another drive suffix, the same pins) whose limit covers
# the load with the slew margin, among the cells not kept out. Where no size
# holds the load, a buffer of ECO_PATH_BUFFER beside the driver takes the net.
proc resize_cap_violators {margin} {
    set block [ord::get_db_block]
    set count 0
    set buffered 0
    foreach violator [check_violators -max_capacitance] {
        lassign $violator inst_name pin_name limit load
        set inst [db_inst $inst_name]
        if {$inst eq "NULL"} {
            error "eco: no instance $inst_name in the database"
        }
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_(\d+)$} $master -> family drive]} {
            puts "eco: $inst_name ($master) over its capacitance limit, no family to resize in"
            continue
        }
        set needed [expr {$load * (1.0 + $margin / 100.0)}]
        set best {}
        foreach lib_cell [get_lib_cells -quiet ${family}_*] {
            set name [get_name $lib_cell]
            if {![regexp "^${family}_(\\d+)\$" $name -> size] || $size <= $drive || $name in $::eco_dont_use} {
                continue
            }
            set pin_limit [lib_max_capacitance $name $pin_name]
            if {$pin_limit >= $needed && ($best eq "" || $size < [lindex $best 0])} {
                set best [list $size $name]
            }
        }
        if {$best eq ""} {
            # No size holds the load: a buffer beside the driver takes the
            # wire. The first level of the TM bank mux (an a22oi_1, the kit's
            # only size) drove 382 fF and a 4.9 ns slew over a 1,577 um route
            # in the clean build signoff-13, after repair_design had left it,
            # and failed sign-off's capacitance and slew checks.
            set iterm [$inst findITerm $pin_name]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "eco: $inst_name/$pin_name is over its capacitance limit but has no net"
            }
            set name "[regsub -all {[^A-Za-z0-9_]} $inst_name _]_cap_buffer"
            split_net $net $iterm $::env(ECO_PATH_BUFFER) $name
            puts [format "eco: %s (%s) over its capacitance limit, no larger size holds %.3f; buffered with %s" \
                $inst_name $master $load $::env(ECO_PATH_BUFFER)]
            incr buffered
            continue
        }
        set new_master [[ord::get_db] findMaster [lindex $best 1]]
        if {![$inst swapMaster $new_master]} {
            error "eco: $inst_name could not take [lindex $best 1]"
        }
        puts [format "eco: resized %s from %s to %s (load %.3f, limit %.3f)" $inst_name $master [lindex $best 1] $load $limit]
        incr count
    }
    puts "eco: $count drivers resized and $buffered buffered for capacitance"
}

# Buffer the drivers over their slew limit that have no larger size
# The first level of a TM bank mux (an a22oi_1, the kit's only size) drove
# 3.23 ns of slew against 2.507 ns into the second level in the clean build
# signoff-16, within its capacitance limit: repair_design left it in every
# round, and sign-off's slew check failed. Each output pin over its slew
# limit whose cell has no larger size gets a buffer beside it, which takes
# the net, as for capacitance above.
proc buffer_slew_violators {} {
    set count 0
    foreach violator [check_violators -max_slew] {
        lassign $violator inst_name pin_name limit slew
        set inst [db_inst $inst_name]
        if {$inst eq "NULL"} {
            error "eco: no instance $inst_name in the database"
        }
        if {[[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
        set master [[$inst getMaster] getName]
        set larger 0
        if {[regexp {^(.*)_(\d+)$} $master -> family drive]} {
            foreach lib_cell [get_lib_cells -quiet ${family}_*] {
                set name [get_name $lib_cell]
                if {[regexp "^${family}_(\\d+)\$" $name -> size] && $size > $drive && $name ni $::eco_dont_use} {
                    set larger 1
                }
            }
        }
        if {$larger} {
            puts "eco: $inst_name ($master) over its slew limit, left to the resizer"
            continue
        }
        set net [$iterm getNet]
        set name "[regsub -all {[^A-Za-z0-9_]} $inst_name _]_slew_buffer"
        split_net $net $iterm $::env(ECO_PATH_BUFFER) $name
        puts [format "eco: %s (%s) at %.3f ns of slew (limit %.3f), no larger size; buffered with %s" \
            $inst_name $master $slew $limit $::env(ECO_PATH_BUFFER)]
        incr count
    }
    puts "eco: $count drivers buffered for slew"
}

# Slow the SRAM clocks that lead every register
# Each SRAM hangs a level above its nearest leaf buffer, a buffer ahead of
# the registers, which gives its read path that much more time. The sine
# table's SRAM then set the early end of the sample tree on its own in the
# clean build signoff-16: 6.944 ns at the slow corner without derates, 0.021
# ns before the first register, and the skew missed its limit by 7 ps. Its
# read has +1.417 ns of setup and its inputs +0.498 ns of hold there (trial
# route-det-5). An SRAM clock pin that arrives before every register of its
# clock gets the smaller ECO_SRAM_CLOCK_BUFFER for its own buffer, once, in
# the first round.
proc slow_leading_sram_clocks {clock master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set earliest ""
    set srams {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend srams [list $iterm $arrival]
        } elseif {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
    }
    set count 0
    foreach entry $srams {
        lassign $entry iterm arrival
        if {$arrival >= $earliest} continue
        set driver [[[$iterm getNet] getFirstOutput] getInst]
        set old [[$driver getMaster] getName]
        if {$old eq $master_name || ![string match sg13g2_buf_* $old]} continue
        if {![$driver swapMaster $master]} {
            error "eco: [$driver getName] could not take $master_name"
        }
        puts [format "eco: %s clock at %.3f ns, before every register (%.3f ns): %s from %s to %s" \
            [[$iterm getInst] getName] $arrival $earliest [$driver getName] $old $master_name]
        incr count
    }
    puts "eco: $count SRAM clock buffers made smaller"
}

# Buffer SRAM inputs with slow edges at their pins
# An SRAM input allows 0.595 ns of slew. Data inputs shared by the even and
# odd macros of a bank span up to 650 um, and the resizer's buffers on such a
# net stand at its driver, so that the pin still saw 0.70 ns (run
# signoff-7). Each SRAM input over its slew limit on the extracted wires gets
# a buffer of its own in the first row outside the macro's keep-out on the
# pin's side, driving that pin alone. (The same buffers put in at global
# route sent the channel's nets round 1.7 mm detours, run grt-12; here only
# the few pins over the limit on the routed wires get one.)
proc buffer_sram_inputs {master} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round(($::env(MACRO_HALO) + 1.0) * $dbu)}]
    set row_height [[[lindex [$block getRows] 0] getBBox] dy]
    set count 0
    foreach violator [check_violators -max_slew] {
        lassign $violator inst_name pin_name limit slew
        set macro [$block findInst $inst_name]
        if {$macro eq "NULL" || ![[$macro getMaster] isBlock]} {
            continue
        }
        set iterm [$macro findITerm $pin_name]
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "INPUT" || $net eq "NULL"} {
            continue
        }
        set box [$macro getBBox]
        set pin_box [$iterm getBBox]
        if {[$pin_box yCenter] > ([$box yMin] + [$box yMax]) / 2} {
            set y [expr {[$box yMax] + $halo}]
        } else {
            set y [expr {[$box yMin] - $halo - $row_height}]
        }
        set name "[regsub -all {[^A-Za-z0-9_]} ${inst_name}_$pin_name _]_eco_in_buffer"
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set output [odb::dbNet_create $block "${name}_net"]
        $output setSigType SIGNAL
        $iterm disconnect
        $iterm connect $output
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $output
        $inst setLocation [$pin_box xCenter] $y
        $inst setPlacementStatus PLACED
        puts "eco: buffered SRAM input $inst_name/$pin_name (slew $slew ns, limit $limit ns)"
        incr count
    }
    puts "eco: $count SRAM inputs buffered at their pins"
}

# List the nets that have no wire
proc unwired_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net isConnectedByAbutment]} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}

# Nets of boxed-in islands and of the wires around them
# islands holds {net layer x y} for each island; a net is taken when one of
# its wire's shapes on the island's layer comes within reach (um) of the
# island's via point.
proc nets_near_islands {islands reach} {
    set block [ord::get_db_block]
    set margin [expr {round($reach * [$block getDbUnitsPerMicron])}]
    set names [dict create]
    set windows {}
    foreach island $islands {
        lassign $island name layer x y
        dict set names $name 1
        lappend windows [list $layer [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]
    }
    if {![llength $windows]} {
        return {}
    }
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        foreach shape [wire_turns::shapes $wire] {
            lassign $shape kind layer x1 y1 x2 y2
            if {$kind ne "seg"} {
                continue
            }
            foreach window $windows {
                lassign $window window_layer wx1 wy1 wx2 wy2
                if {$layer eq $window_layer && $x1 <= $wx2 && $x2 >= $wx1 && $y1 <= $wy2 && $y2 >= $wy1} {
                    dict set names [$net getName] 1
                }
            }
        }
    }
    return [dict keys $names]
}

# Run a resizer command, keeping out each net that it cannot read
# The resizer builds a net's tree from its global route and stops with
# RSZ-0074 on a net whose route does not reach every pin (net32243 and
# _019755_ in the third round of signoff-21); routing every net globally
# again left such nets. Each named net is set dont_touch, which keeps the
# resizer off it, and the command runs again from the start. In a fourth
# round repair_design met more than 20 such nets, so three rounds run.
proc resize_with_routes {round command} {
    for {set attempt 1} {$attempt <= 20} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {uplevel 1 $command} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {$message ne "RSZ-0074" || ![regexp {RSZ-0074\][^\n]* net '([^']+)'} $text -> name]} {
            error $message
        }
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [$net isDoNotTouch]} {
            error "eco: round $round, RSZ-0074 on $name, which cannot be kept out"
        }
        $net setDoNotTouch 1
        puts "eco: round $round, [lindex $command 0] stopped with RSZ-0074 on $name, which is now dont_touch"
    }
    error "eco: round $round, [lindex $command 0] stopped with RSZ-0074 on 20 nets"
}

# One round of repair and routing
proc eco_round {round} {
    global out
    set block [ord::get_db_block]

    # Extract the routed wires
    extract_routed 8_eco_in_$round
    report_extracted "round $round"
    set cells_before [cell_state]
    set pins_before [net_pins]

    # Repair slew, capacitance, setup and hold
    # Nets that the repair changes lose their extracted parasitics and are timed
    # without wires (EST-0027) until the block is extracted again at the end.
    # The router keeps the congestion report name that it is first given in the
    # process and ignores a new one on -end_incremental, so one name is given
    # here from the start and the round's copy is taken after the route. With
    # no name at the first incremental start it wrote the report under a
    # garbled name in the working folder.
    set congestion_report $out/reports/8_eco_congestion.rpt
    global_route -start_incremental -congestion_report_file $congestion_report
    remove_unloaded_buffers
    if {$round == 1} {
        slow_leading_sram_clocks clk_sample $::env(ECO_SRAM_CLOCK_BUFFER)
    }
    buffer_sram_inputs $::env(ECO_PATH_BUFFER)
    # A new buffer's net has no wire until the round is routed, so the
    # resizer sizes it for no load: in the clean build of commit df095fe a
    # sg13g2_buf_1 that split a fanout of its second round drove a 1.39 ns
    # slew once routed and left -1.02 ns. The small buffers are kept out.
    # The cells that placement and the tree keep out stay out here too.
    set ::eco_dont_use [concat {sg13g2_sighold sg13g2_antennanp sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdfbbp_1} $::env(ECO_DONT_USE)]
    set_dont_use [get_lib_cells $::eco_dont_use]
    resize_with_routes $round [list repair_design -slew_margin $::env(ECO_SLEW_MARGIN) \
        -cap_margin $::env(ECO_SLEW_MARGIN)]
    resize_cap_violators $::env(ECO_SLEW_MARGIN)
    buffer_slew_violators
    resize_with_routes $round [list repair_timing -setup -skip_buffer_removal \
        -setup_margin $::env(ECO_SETUP_MARGIN) -max_utilization $::env(REPAIR_UTILIZATION)]
    place_weak_drivers $::env(ECO_SETUP_MARGIN) $::env(ECO_MOVE_SLEW)
    # After setup repair: the driver's net keeps its extracted wire until the
    # block is routed again, so timed at once the buffer only adds its delay.
    buffer_slow_outputs $::env(ECO_SETUP_MARGIN) $::env(ECO_PATH_SLEW) $::env(ECO_PATH_BUFFER)
    resize_with_routes $round [list repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
        -setup_margin $::env(ECO_SETUP_MARGIN) -max_utilization $::env(REPAIR_UTILIZATION)]

    # Legalize new and resized cells only
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
            continue
        }
        if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] &&
            ![dict exists $::eco_moved $name]} {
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

    # Find the changed cells
    set cells_after [cell_state]
    set changed_cells {}
    set added 0
    set resized 0
    set moved 0
    dict for {name now} $cells_after {
        if {![dict exists $cells_before $name]} {
            incr added
        } elseif {$now eq [dict get $cells_before $name]} {
            continue
        } elseif {[lindex $now 0] ne [lindex [dict get $cells_before $name] 0]} {
            incr resized
        } else {
            incr moved
        }
        lappend changed_cells $name
    }
    set removed 0
    dict for {name before} $cells_before {
        if {![dict exists $cells_after $name]} {
            incr removed
        }
    }

    # Collect the nets to route again
    # Besides the nets of changed cells, the nets of the cells that abut them in
    # their row are taken up too. A new cell in a gap can leave a neighbour's pin
    # with no access point for its old wire, and the router then stops with
    # DRT-1231 well into the run.
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
        }
    }
    set reach [$block getDbUnitsPerMicron]
    set nets [dict create]
    foreach name $changed_cells {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        set neighbours [list $inst]
        foreach entry [dict get $rows [$box yMin]] {
            lassign $entry left right other
            if {$right >= [$box xMin] - $reach && $left <= [$box xMax] + $reach} {
                lappend neighbours $other
            }
        }
        foreach other $neighbours {
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set nets [$net getName] 1
                }
            }
        }
    }
    set pins_after [net_pins]
    dict for {name pins} $pins_after {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set nets $name 1
        }
    }

    # Write the wires in the form that the router reads correctly
    # This comes ahead of the patches, whose rectangles the decoder cannot hand
    # back in Tcl.
    rewrite_wires_for_router $block

    # Patch the minimum-area islands, and add the nets of those boxed in
    # Read back by the router, each unpatched island is a violation that it
    # works on (57,872 on Metal2 in a trial on the routed block of run
    # signoff-7), so the patches go in first. The nets of the islands that other
    # nets box in are routed again.
    # The nets whose wires box an island in are routed again with it, since
    # an island's own net alone came back boxed in again (2 of 12 in run
    # eco-2).
    set islands [apply_min_area_plan [plan_min_area 8_eco_islands_$round] eco]
    set island_nets 0
    foreach name [nets_near_islands $islands $::env(ECO_ISLAND_REACH)] {
        if {![dict exists $nets $name]} {
            incr island_nets
        }
        dict set nets $name 1
    }
    puts "eco: $island_nets nets added for [llength $islands] boxed-in islands"

    # Take their wires off
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: round $round, $added cells added, $resized resized, $moved moved, $removed removed"

    # Route the changed nets globally
    file delete $congestion_report
    sram_diodes_follow eco
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
    if {[file exists $congestion_report]} {
        file rename -force $congestion_report $out/reports/8_eco_congestion_$round.rpt
    }

    # Route in detail and repair antennas
    # Untouched nets keep their wires, and the router's first three passes
    # leave them alone, so only the nets without a wire are routed.
    puts "eco: round $round, [llength [unwired_nets]] nets to route in detail"
    route_detailed 8_eco_$round

    # Check that every net is wired
    set unwired [unwired_nets]
    if {[llength $unwired]} {
        error "eco: [llength $unwired] nets left without a wire, first [lrange $unwired 0 9]"
    }
    puts "eco: round $round, every net is wired"
}

set ::eco_moved [dict create]
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    eco_round $round
}

# Extract again and report
extract_routed 8_eco
report_extracted eco
report_insertion eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/8_eco_electrical.txt

write_db $out/8_eco.odb
puts "eco: wrote $out/8_eco.odb"
