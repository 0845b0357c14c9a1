# Timing and electrical repair on the routed block
# Repair before routing judges wires by estimate, and the diodes and detours
# of detailed routing come after it. This stage extracts the routed wires,
# repairs slew, capacitance, setup and hold on them, and routes only what
# the repair changed.
source flow/scripts/corners.tcl
read_corners
read_db $out/7_route.odb
set block [ord::get_db_block]
read_built_constraints
set_parasitics
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# Extract the routed wires with the kit's OpenRCX rules
define_process_corner -ext_model_index 0 nominal
proc extract {tag} {
    global out
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out/reports/8_eco_$tag.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $out/reports/8_eco_$tag.spef
    }
}
extract before
report_slack eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/8_eco_before_electrical.txt

# Record cells and connections, to find what the repair changes
proc snapshot {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}
proc connections {} {
    set state [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set state [$net getName] [lsort $pins]
    }
    return $state
}
set cells_before [snapshot]
set nets_before [connections]

# Only new and resized cells move in legalization
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Repair
remove_fillers
global_route -start_incremental
set locked [dict create]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_utilization $::env(REPAIR_UTILIZATION)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
    -max_utilization $::env(REPAIR_UTILIZATION)
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
        dict set locked [$inst getName] 1
    }
}
# Cells that repair resized are legalized with the new ones
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        dict unset locked $name
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $locked [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# Take the wires off every net whose cells changed, moved or were added
set cells_after [snapshot]
set nets_after [connections]
set changed [dict create]
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [dict get $cells_after $name]
    if {![dict exists $cells_before $name]} {
        incr added
    } elseif {$now eq [dict get $cells_before $name]} {
        continue
    } elseif {[lindex $now 0] ne [lindex [dict get $cells_before $name] 0]} {
        incr resized
    } else {
        incr moved
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] 1
        }
    }
}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set changed $name 1
    }
}
# The router writes its pin-access jogs at the SRAMs' and the ports' off-grid
# pins as diagonal pieces that it cannot read back (DRT-1010), so every net
# on an SRAM pin or a port is routed again as well
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] 1
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] 1
        }
    }
}
set removed [expr {[dict size $cells_before] - ([dict size $cells_after] - $added)}]
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed, [dict size $changed] nets to route again"
connect_supplies
global_route -end_incremental -allow_congestion -congestion_iterations $::env(GRT_ITERATIONS) \
    -congestion_report_file $out/reports/8_eco_congestion.rpt

# Route the changed nets and repair antennas on them
route_detailed 8_eco

# Report on the extracted wires
extract after
report_insertion eco
report_slack eco_after
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/8_eco_electrical.txt

write_db $out/8_eco.odb
puts "eco: wrote $out/8_eco.odb"
