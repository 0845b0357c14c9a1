# Minimum-area patches on the routed block
# The router's pin access stacks a Via2 straight on its Via1 and leaves the
# two pads as an island of 0.061 um2 on Metal2, under the layer's minimum
# area of 0.144 um2; pin access leaves minimum area out of its own check and
# the router adds no patch there (19,276 such islands in the routing check
# and 59,271 M2.d faults in the DRC of run signoff-5). min_area.py finds every
# island of routing under its layer's AREA on the routed DEF and plans a
# rectangle for each that keeps the layer's spacing to all other metal. This
# stage adds each rectangle to its net's routing as a patch (a DEF RECT),
# which changes no connection.
source flow/scripts/common.tcl
source flow/scripts/min_area.tcl
read_db $out/8_trim.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set plan [plan_min_area 9_patch]

apply_min_area_plan $plan patch

write_db $out/9_patch.odb
puts "patch: wrote $out/9_patch.odb"

# Check antennas on the patched block
# A patch adds metal to its net's routing, which can take a net over its
# antenna ratio. Any violation stops the stage, and make then removes the
# written database.
set antenna_report $out/reports/9_patch_antenna.txt
file delete $antenna_report
set violations [check_antennas -report_file $antenna_report]
if {![string is integer -strict $violations] || ![file exists $antenna_report]} {
    error "patch: antenna check gave no count or no report ($violations)"
}
set antenna_nets {}
set file [open $antenna_report]
foreach line [split [read $file] \n] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
        lappend antenna_nets $name
    }
}
close $file
if {$violations != [llength $antenna_nets]} {
    error "patch: antenna check counted $violations nets, its report names [llength $antenna_nets]"
}
if {$violations > 0} {
    error "patch: $violations nets over their antenna ratio after the patches: $antenna_nets"
}
puts "patch: no antenna violation on the patched block"

# Check the diodes at the SRAM pins
# Every SRAM input, and every gate on an SRAM output's net, must still have
# its diode on its net and beside it after every repair and ECO step.
require_sram_diodes patch $::env(SRAM_DIODE_CHECK)
