# Antenna diodes at the SRAM pins
# An SRAM input's gate and the metal behind its pin lie inside the macro,
# where the router's antenna check sees neither, and the macro's own wire
# takes up to 41% of the gate's ratio before any route is drawn. A route
# that reaches the pin on a high layer and joins its driver only above that
# layer charges the gate from all of that metal. The same holds for a gate
# that an SRAM output drives, since the output's driver joins only at the
# macro's pin. Every SRAM input with a net therefore gets a diode in the
# first free sites outside the macro's keep-out on the pin's side, and
# every gate on an SRAM output's net (the pin buffer) gets one beside it in
# its row. A tied input has its own tie cell there instead: the tie's
# output diffusion (0.30 and 0.39 um2) protects the gate as a diode's does,
# and a diode beside it would take room that the channels lack. Each diode carries the pin it guards as the property
# sram_diode_pin (a list of instance and pin names), so that it can follow
# that pin to a new net when a later step buffers the pin or hangs it on
# another clock net. The diodes are fixed in place but not kept from
# repair, since the resizer stops on a net with a load that it may not put
# behind a new buffer (RSZ-3006); a diode that repair moves to another net
# is put back on its pin's net before the next legalization or global
# route.

set ::sram_diode_master sg13g2_antennanp

# Sites of the rows, as a list of {xMin yMin xMax yMax orient} in DBU
proc sram_diode_rows {block} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
    }
    return $rows
}

# Mark the sites under every placed or fixed core cell as taken
proc sram_diode_taken {block site_width} {
    set taken [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
        set box [$inst getBBox]
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
            dict set taken "[$box yMin],[expr {$x / $site_width}]" 1
        }
    }
    return $taken
}

# Nearest free spot for a cell of width w around (x, y) in the rows whose
# bottom lies in [low, high]: returns {x y orient}, or {} when none lies
# within reach, counted as the row's distance from y plus the centre's from
# x (all in DBU). A spot must lie wholly inside one row.
proc sram_diode_spot {rows taken site_width width x y low high reach} {
    set best {}
    set best_cost 0
    set sites [expr {($width + $site_width - 1) / $site_width}]
    foreach row $rows {
        lassign $row rx1 ry1 rx2 ry2 orient
        if {$ry1 < $low || $ry1 > $high} continue
        if {$x + $reach < $rx1 || $x - $reach > $rx2} continue
        set dy [expr {abs($ry1 - $y)}]
        if {$best ne {} && $dy >= $best_cost} continue
        # Site index of the spot's left edge nearest x, then outward
        set origin [expr {$rx1 + (($x - $width / 2 - $rx1) / $site_width) * $site_width}]
        for {set step 0} {$step * $site_width <= $reach} {incr step} {
            if {$best ne {} && $dy + $step * $site_width >= $best_cost} break
            foreach sign {1 -1} {
                set sx [expr {$origin + $sign * $step * $site_width}]
                if {$sx < $rx1 || $sx + $width > $rx2} continue
                set free 1
                for {set i 0} {$i < $sites} {incr i} {
                    if {[dict exists $taken "$ry1,[expr {$sx / $site_width + $i}]"]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set cost [expr {$dy + abs($sx + $width / 2 - $x)}]
                    if {$cost <= $reach && ($best eq {} || $cost < $best_cost)} {
                        set best [list $sx $ry1 $orient]
                        set best_cost $cost
                    }
                    break
                }
            }
        }
    }
    return $best
}

# Connect a diode's pin to a net, which may be kept from repair (the pin
# buffers' input nets are dont_touch)
proc sram_diode_connect {pin net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $pin connect $net
    $net setDoNotTouch $kept
}

# Put a diode on the net of iterm at the spot, fixed, and name the pin it guards
proc sram_diode_add {block master iterm spot taken_name site_width index} {
    upvar $taken_name taken
    lassign $spot x y orient
    set name "sram_diode_$index"
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    sram_diode_connect [$inst findITerm A] [$iterm getNet]
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    odb::dbStringProperty_create $inst sram_diode_pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    for {set sx $x} {$sx < $x + [$master getWidth]} {incr sx $site_width} {
        dict set taken "$y,[expr {$sx / $site_width}]" 1
    }
    return $inst
}

# The tie cell that alone drives a tied SRAM input, or NULL
proc sram_pin_tie {iterm} {
    set net [$iterm getNet]
    if {[llength [$net getITerms]] != 2} {
        return NULL
    }
    foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
            return $inst
        }
    }
    return NULL
}

# Move a tie cell to the spot, fixed, as the protection of the pin it drives
proc sram_tie_add {tie iterm spot taken_name site_width} {
    upvar $taken_name taken
    lassign $spot x y orient
    $tie setPlacementStatus PLACED
    $tie setOrient $orient
    $tie setLocation $x $y
    $tie setPlacementStatus FIRM
    odb::dbStringProperty_create $tie sram_diode_pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    for {set sx $x} {$sx < $x + [[$tie getMaster] getWidth]} {incr sx $site_width} {
        dict set taken "$y,[expr {$sx / $site_width}]" 1
    }
}

# Insert the diodes: one for each SRAM input with a net, in the first free
# sites outside the keep-out on the pin's side, and one beside each gate on
# an SRAM output's net. A tied input whose tie cell drives it alone gets its
# tie cell there instead, whose output diffusion protects the gate as a
# diode does. Returns the number of diodes inserted.
proc place_sram_diodes {halo_um reach_um} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::sram_diode_master]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($halo_um * $dbu)}]
    set reach [expr {round($reach_um * $dbu)}]
    set rows [sram_diode_rows $block]
    set site_width [[lindex [$block getRows] 0] getSpacing]
    set row_height [[[lindex [$block getRows] 0] getBBox] dy]
    set width [$master getWidth]
    set taken [sram_diode_taken $block $site_width]
    set index 0
    set inputs 0
    set ties 0
    set gates 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        # Inputs first, in pin order along the edge
        set pins {}
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm getIoType] ne "INPUT"} continue
            lappend pins [list [[$iterm getBBox] xCenter] $iterm]
        }
        foreach entry [lsort -integer -index 0 $pins] {
            set iterm [lindex $entry 1]
            set pin_box [$iterm getBBox]
            set x [$pin_box xCenter]
            if {[$pin_box yCenter] > ([$box yMin] + [$box yMax]) / 2} {
                set low [expr {[$box yMax] + $halo}]
                set high [expr {$low + $reach}]
                set y $low
            } else {
                set high [expr {[$box yMin] - $halo - $row_height}]
                set low [expr {$high - $reach}]
                set y $high
            }
            set tie [sram_pin_tie $iterm]
            set cell_width [expr {$tie eq "NULL" ? $width : [[$tie getMaster] getWidth]}]
            set spot [sram_diode_spot $rows $taken $site_width $cell_width $x $y $low $high $reach]
            if {$spot eq {}} {
                error "sram diodes: no free site within $reach_um um of [$macro getName]/[[$iterm getMTerm] getName]"
            }
            if {$tie ne "NULL"} {
                sram_tie_add $tie $iterm $spot taken $site_width
                incr ties
                continue
            }
            sram_diode_add $block $master $iterm $spot taken $site_width $index
            incr index
            incr inputs
        }
        # Each gate that an output drives, in its own row or the next
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT"} continue
            foreach load [$net getITerms] {
                if {$load eq $iterm || [$load getIoType] ne "INPUT" || [[[$load getInst] getMaster] isBlock]} continue
                set inst [$load getInst]
                if {![$inst isPlaced]} {
                    error "sram diodes: [$inst getName] on [$macro getName]/[[$iterm getMTerm] getName] is not placed"
                }
                set gate_box [$inst getBBox]
                set y [$gate_box yMin]
                set x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]
                set spot [sram_diode_spot $rows $taken $site_width $width $x $y \
                    [expr {$y - $reach}] [expr {$y + $reach}] $reach]
                if {$spot eq {}} {
                    error "sram diodes: no free site within $reach_um um of [$inst getName]"
                }
                sram_diode_add $block $master $load $spot taken $site_width $index
                incr index
                incr gates
            }
        }
    }
    puts "sram diodes: $inputs at SRAM inputs and $gates beside the gates on SRAM outputs; $ties tie cells beside the SRAM inputs they tie"
    return $index
}

# The pin that a diode guards, or NULL
proc sram_diode_guarded {block inst} {
    set property [odb::dbStringProperty_find $inst sram_diode_pin]
    if {$property eq "NULL"} {
        return NULL
    }
    lassign [$property getValue] inst_name pin_name
    set guarded [$block findInst $inst_name]
    if {$guarded eq "NULL"} {
        return NULL
    }
    return [$guarded findITerm $pin_name]
}

# Take the diodes that guard any of the given pins off their nets, while a
# step holds those pins out; sram_diodes_follow puts them back. Returns the
# number taken off.
proc sram_diodes_hold {iterms} {
    set block [ord::get_db_block]
    set held [dict create]
    foreach iterm $iterms {
        dict set held [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] 1
    }
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_diode_master} continue
        set property [odb::dbStringProperty_find $inst sram_diode_pin]
        if {$property eq "NULL" || ![dict exists $held [$property getValue]]} continue
        set pin [$inst findITerm A]
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        $pin disconnect
        $net setDoNotTouch $kept
        incr count
    }
    return $count
}

# Put each diode back on the net of the pin it guards, after a step that
# moved that pin to a new net. On a routed block the wires of both nets come
# off, so that the next detailed route draws them again: the old net's wire
# would otherwise still reach the diode's pin. Returns the number moved.
proc sram_diodes_follow {stage} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_diode_master} continue
        set guarded [sram_diode_guarded $block $inst]
        if {$guarded eq "NULL"} continue
        set net [$guarded getNet]
        set pin [$inst findITerm A]
        if {$net eq "NULL" || [$pin getNet] eq $net} continue
        set old [$pin getNet]
        if {$old ne "NULL"} {
            set kept [$old isDoNotTouch]
            $old setDoNotTouch 0
            $pin disconnect
            $old setDoNotTouch $kept
            if {[$old getWire] ne "NULL"} {
                odb::dbWire_destroy [$old getWire]
            }
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        sram_diode_connect $pin $net
        incr moved
    }
    puts "$stage: $moved SRAM pin diodes moved to their pin's new net"
    return $moved
}

# Check that every SRAM input with a net, and every gate on an SRAM
# output's net, has a diode on its net, or a tie cell driving it, within
# reach_um of it (centre to centre). Returns {checked missing farthest_um
# list_of_misses}.
proc check_sram_diodes {reach_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set checked 0
    set misses {}
    set farthest 0.0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set guarded {}
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm getIoType] eq "INPUT"} {
                lappend guarded $iterm
            } elseif {[$iterm getIoType] eq "OUTPUT"} {
                foreach load [$net getITerms] {
                    set master [[$load getInst] getMaster]
                    if {[$load getIoType] eq "INPUT" && ![$master isBlock] && [$master getName] ne $::sram_diode_master} {
                        lappend guarded $load
                    }
                }
            }
        }
        foreach iterm $guarded {
            incr checked
            set box [$iterm getBBox]
            set nearest {}
            foreach other [[$iterm getNet] getITerms] {
                set other_master [[[$other getInst] getMaster] getName]
                if {$other_master ne $::sram_diode_master && $other_master ni {sg13g2_tiehi sg13g2_tielo}} continue
                set dbox [$other getBBox]
                set distance [expr {hypot([$dbox xCenter] - [$box xCenter], [$dbox yCenter] - [$box yCenter]) / $dbu}]
                if {$nearest eq {} || $distance < $nearest} {
                    set nearest $distance
                }
            }
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {$nearest eq {}} {
                lappend misses "$name (no diode)"
            } elseif {$nearest > $reach_um} {
                lappend misses [format "%s (nearest diode %.1f um)" $name $nearest]
            } elseif {$nearest > $farthest} {
                set farthest $nearest
            }
        }
    }
    return [list $checked [llength $misses] $farthest $misses]
}

# Run the check and stop on a miss
proc require_sram_diodes {stage reach_um} {
    set macros 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { incr macros }
    }
    if {$macros == 0} {
        puts "$stage: the block holds no SRAM, so no SRAM pin has a diode to check"
        return
    }
    lassign [check_sram_diodes $reach_um] checked missing farthest misses
    if {$checked == 0} {
        error "$stage: no SRAM pin found to check for diodes"
    }
    if {$missing > 0} {
        error "$stage: $missing of $checked SRAM pins and gates on SRAM outputs have no diode within $reach_um um: [lrange $misses 0 19]"
    }
    puts [format "%s: all %d SRAM pins and gates on SRAM outputs have a diode, the farthest %.1f um away" \
        $stage $checked $farthest]
}
