# The SRAM pin diodes on a one-SRAM block: inserted, checked, and checked
# again after faults that the check must find; then the follow step on
# wired nets, as on a routed block
source flow/scripts/sram_diodes.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef [lindex $::env(MACRO_LEFS) end]
read_liberty $::env(SLOW_LIB)
read_liberty [lindex $::env(MACRO_SLOW_LIBS) end]
read_verilog tests/cases/sram_diodes/block.v
link_design diode_case

# A 400 x 300 um block with the SRAM at (80, 100) and a 10 um keep-out
initialize_floorplan -die_area {0 0 400 300} -core_area {10 10 390 290} -site CoreSite
make_tracks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro [$block findInst u_macro]
$macro setLocation [expr {80 * $dbu}] [expr {100 * $dbu}]
$macro setPlacementStatus LOCKED
cut_rows -halo_width_x 10 -halo_width_y 10
odb::dbNet_create $block VDD
odb::dbNet_create $block VSS
[$block findNet VDD] setSpecial
[$block findNet VSS] setSpecial

# The input buffers in a corner; each output's buffer in the first row below
# the keep-out under its pin, fixed, as the place stage puts them
set row_y {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= 90 * $dbu && ($row_y eq {} || [$box yMin] > $row_y)} {
        set row_y [$box yMin]
    }
}
set core [$block getCoreArea]
set x [expr {[$core xMin] + 20 * 480}]
foreach name {u_addr_0 u_addr_1 u_addr_2 u_addr_3 u_clk u_men} {
    set inst [$block findInst $name]
    $inst setLocation $x [expr {[$core yMin] + 2 * 3780}]
    $inst setPlacementStatus PLACED
    incr x [expr {8 * 480}]
}
foreach {name pin} {u_out_0 A_DOUT[0] u_out_1 A_DOUT[1]} {
    set inst [$block findInst $name]
    set pin_x [[[$macro findITerm $pin] getBBox] xCenter]
    set x [expr {(($pin_x - [$core xMin]) / 480) * 480 + [$core xMin]}]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
}

set failures 0
proc expect {what pass body} {
    set failed [catch {uplevel 1 $body} message]
    if {$failed == !$pass} {
        puts "sram_diodes: ok   $what[expr {$failed ? ": $message" : ""}]"
    } else {
        puts "sram_diodes: FAIL $what ([expr {$failed ? "stopped: $message" : "passed"}])"
        incr ::failures
    }
}

# Before insertion every pin misses its diode
expect "block without diodes stops" 0 { require_sram_diodes case 50 }
set count [place_sram_diodes 10 30]
# Ten driven inputs with a net (four buffered, four from ports, clock,
# enable) and the two output buffers get diodes; the tied delay input gets
# its tie cell beside it
expect "12 diodes inserted" 1 { if {$count != 12} { error "$count diodes" } }
set tie [$block findInst u_tie_dly]
expect "the tie cell fixed beside its pin" 1 {
    set distance [expr {abs([[[$tie findITerm L_HI] getBBox] xCenter] - [[[$macro findITerm A_DLY] getBBox] xCenter]) / 1000.0}]
    if {[$tie getPlacementStatus] ne "FIRM" || $distance > 30} {
        error "[$tie getPlacementStatus], $distance um from its pin"
    }
}
expect "diodes beside every pin pass" 1 { require_sram_diodes case 50 }
check_placement -verbose

# Fault 0: the tie cell moved 120 um away
lassign [$tie getLocation] tx ty
$tie setPlacementStatus PLACED
$tie setLocation [expr {$tx + 120 * $dbu}] $ty
expect "a tied pin whose tie cell stands 120 um away stops" 0 { require_sram_diodes case 50 }
$tie setLocation $tx $ty
$tie setPlacementStatus FIRM

# Fault 1: a diode taken off its net
set diode [$block findInst sram_diode_0]
set net [[$diode findITerm A] getNet]
[$diode findITerm A] disconnect
expect "a pin whose diode left its net stops" 0 { require_sram_diodes case 50 }
[$diode findITerm A] connect $net
expect "the diode back on its net passes" 1 { require_sram_diodes case 50 }

# Fault 2: a diode moved 120 um away
lassign [$diode getLocation] dx dy
$diode setPlacementStatus PLACED
$diode setLocation [expr {$dx + 120 * $dbu}] $dy
expect "a diode 120 um from its pin stops" 0 { require_sram_diodes case 50 }
$diode setLocation $dx $dy
$diode setPlacementStatus FIRM

# Fault 3: an input buffered at its pin, as the eco stage does, leaves its
# diode on the buffer's input; the diode must then follow the pin
# Put a buffer in front of an SRAM input, the given number of rows below the
# keep-out; returns the pin's old and new net
proc buffer_pin {pin name rows} {
    set block [ord::get_db_block]
    set old [$pin getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $name]
    set new [odb::dbNet_create $block ${name}_net]
    $pin disconnect
    $pin connect $new
    [$buffer findITerm A] connect $old
    [$buffer findITerm X] connect $new
    $buffer setLocation [expr {[[$pin getBBox] xCenter]}] [expr {$::row_y - $rows * 3780}]
    $buffer setPlacementStatus PLACED
    return [list $old $new]
}
buffer_pin [$macro findITerm {A_ADDR[0]}] pin_buffer 2
expect "a buffered pin whose diode stayed behind stops" 0 { require_sram_diodes case 50 }
expect "one diode follows the pin" 1 {
    set moved [sram_diodes_follow case]
    if {$moved != 1} { error "$moved moved" }
}
expect "the buffered pin with its diode passes" 1 { require_sram_diodes case 50 }

# The tree stage holds the SRAM clock pins out with their diodes, then hangs
# each pin on a net of its own; the diode must follow it there
set clk [$macro findITerm A_CLK]
$clk disconnect
expect "one diode held out with the clock pin" 1 {
    set held [sram_diodes_hold [list $clk]]
    if {$held != 1} { error "$held held" }
}
expect "a clock pin with no net leaves its diode unchecked" 1 { require_sram_diodes case 50 }
set own_clock [odb::dbNet_create $block sram_own_clock]
$clk connect $own_clock
expect "the clock pin on its own net without its diode stops" 0 { require_sram_diodes case 50 }
expect "the held diode follows the clock pin" 1 {
    set moved [sram_diodes_follow case]
    if {$moved != 1} { error "$moved moved" }
}
expect "the clock pin with its diode passes" 1 { require_sram_diodes case 50 }

# On a routed block: a second input buffered at its pin, with wires on its
# old net, its new net and a net that takes no part. The diode follows the
# pin, and the wires of the old and the new net come off so that the stage's
# detailed route draws both again; the other net keeps its wire.
proc wire_net {net x y} {
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [[ord::get_db_tech] findLayer Metal2] ROUTED
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + 10000}] $y
    $encoder end
}
lassign [buffer_pin [$macro findITerm {A_ADDR[1]}] pin_buffer_1 4] old new
set other [[$macro findITerm {A_ADDR[2]}] getNet]
wire_net $old 20000 20000
wire_net $new 20000 25000
wire_net $other 20000 30000
expect "the three nets are wired" 1 {
    foreach net [list $old $new $other] {
        if {[$net getWire] eq "NULL"} { error "[$net getName] has no wire" }
    }
}
expect "on a routed block one diode follows the pin" 1 {
    set moved [sram_diodes_follow case]
    if {$moved != 1} { error "$moved moved" }
}
expect "the old and the new net lost their wires" 1 {
    foreach net [list $old $new] {
        if {[$net getWire] ne "NULL"} { error "[$net getName] kept its wire" }
    }
}
expect "the other net kept its wire" 1 {
    if {[$other getWire] eq "NULL"} { error "[$other getName] lost its wire" }
}
expect "the routed block's buffered pin with its diode passes" 1 { require_sram_diodes case 50 }

if {$failures} {
    puts "sram_diodes: FAIL $failures checks"
    exit 1
}
puts "sram_diodes: passed"
