# Power grid
source flow/scripts/common.tcl
read_kit
read_db $out/2_floorplan.odb
set block [ord::get_db_block]

# Supply nets for cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails straight up to TopMetal1
# Metal5 straps over the cell rows would block the rails' via stacks and
# take signal tracks, so Metal5 carries supply over the SRAMs only.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TM1_STRAP_WIDTH) -pitch $::env(TM1_STRAP_PITCH) \
    -offset [expr {$::env(TM1_STRAP_PITCH) / 4}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Tap bars: Metal5 straps across the core at the taps' height
# With the taps on five of the TopMetal1 straps only, the other straps drew
# their current sideways through the Metal1 rails beside the taps, which
# carried up to three times their derated limit. The bars feed every strap
# from the taps' row instead. Each bar lies between two rails, so the via
# stacks down to every rail still pass, and VDD and VSS bars alternate.
set core_height [expr {[[[ord::get_db_block] getCoreArea] dy] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set row_height 3.78
set first_bar [expr {(floor($core_height / 2 / $row_height) - $::env(TAP_BARS)) * $row_height + ($row_height - $::env(TAP_BAR_WIDTH)) / 2}]
add_pdn_stripe -grid core -layer Metal5 -width $::env(TAP_BAR_WIDTH) -spacing [expr {$row_height - $::env(TAP_BAR_WIDTH)}] \
    -offset $first_bar -pitch [expr {2 * $row_height}] -number_of_straps $::env(TAP_BARS) -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid: Metal5 straps across the macros' Metal4 supply pins
define_pdn_grid -name sram -macro -cells $::env(MACRO_NAMES) -voltage_domains CORE \
    -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(M5_STRAP_WIDTH) -pitch $::env(M5_STRAP_PITCH) \
    -offset [expr {$::env(M5_STRAP_PITCH) / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -failed_via_report $out/reports/3_pdn_failed_vias.rpt

# Supply taps
# The chip grid feeds each rail at a few points only, so the block's supply
# pins are short pieces of TopMetal1 straps spread across the width at
# mid-height, not the straps as a whole.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set half [expr {round($::env(TAP_LENGTH) * $dbu / 2)}]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $layer && [$box yMin] < $middle && [$box yMax] > $middle} {
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
    set straps [lsort -integer -index 0 -unique $straps]
    set count $::env(SUPPLY_TAPS)
    if {[llength $straps] < $count} {
        error "pdn: only [llength $straps] TopMetal1 straps on $name"
    }
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    for {set i 0} {$i < $count} {incr i} {
        set index [expr {round(($i + 0.5) * [llength $straps] / $count - 0.5)}]
        lassign [lindex $straps $index] x1 x2
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer $x1 [expr {$middle - $half}] $x2 [expr {$middle + $half}]
        $pin setPlacementStatus FIRM
        puts [format "pdn: %s tap %d at x %.2f um" $name $i [expr {($x1 + $x2) / 2.0 / $dbu}]]
    }
    $net setSpecial
}

# Check the grid
foreach name {VDD VSS} {
    check_power_grid -net $name
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "pdn: $unconnected supply pins unconnected"
}

write_db $out/3_pdn.odb
puts "pdn: wrote $out/3_pdn.odb"
