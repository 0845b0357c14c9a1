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
read_db $out/7_route.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set def $out/7_patch_in.def
set plan $out/reports/7_patch.tsv
write_def $def
set lefs [concat [list $::env(TECH_LEF) $::env(CELL_LEF)] $::env(MACRO_LEFS)]
exec klayout -b -zz \
    -rd def_file=$def \
    -rd lef_files=[join $lefs ,] \
    -rd layers=[join $::env(PATCH_LAYERS) ,] \
    -rd output=$plan \
    -r flow/scripts/min_area.py >@ stdout 2>@ stderr
file delete $def

# Add each planned rectangle to its net's wire
set added 0
set left 0
set totals 0
set file [open $plan]
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        patch {
            lassign $fields - name layer_name x y dx1 dy1 dx2 dy2
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getWire] eq "NULL"} {
                error "patch: no routed net $name for the patch at $x $y"
            }
            set layer [$tech findLayer $layer_name]
            if {$layer eq "NULL"} { error "patch: no layer $layer_name" }
            set encoder [odb::dbWireEncoder]
            $encoder append [$net getWire]
            $encoder newPath $layer ROUTED
            $encoder addPoint $x $y
            $encoder addRect $dx1 $dy1 $dx2 $dy2
            $encoder end
            incr added
        }
        left {
            lassign $fields - name layer_name x y reason
            puts "patch: island of $name on $layer_name at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um left: $reason"
            incr left
        }
        total {
            incr totals
        }
        default {
            error "patch: unparsed line in $plan: $line"
        }
    }
}
close $file
if {$totals != [llength $::env(PATCH_LAYERS)]} {
    error "patch: $plan has $totals layer totals for [llength $::env(PATCH_LAYERS)] layers"
}
puts "patch: $added patches added, $left islands left without one"

write_db $out/7_patch.odb
puts "patch: wrote $out/7_patch.odb"
