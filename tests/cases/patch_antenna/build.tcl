# Routed block for the patch stage's antenna check
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_liberty $::env(SLOW_LIB)
read_verilog tests/cases/patch_antenna/far.v
link_design far_case

# Floorplan a bare 400 um block
initialize_floorplan -die_area {0 0 400 400} -core_area {10 10 390 390} -site CoreSite
make_tracks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc put_pin {name layer x y} {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.5 0.5}
}
put_pin far_in Metal2 200 0.25
put_pin far_out Metal2 210 0.25
put_pin near_in Metal2 100 0.25
put_pin near_out Metal2 110 0.25

# Place the buffers
# near_buf stands beside its pins. In the bad case far_buf stands at the far
# corner, so its input wire runs about 550 um to a single gate.
[$block findInst near_buf] setLocation [expr {100 * $dbu}] [expr {11 * $dbu}]
if {$::env(CASE) eq "bad"} {
    [$block findInst far_buf] setLocation [expr {380 * $dbu}] [expr {370 * $dbu}]
} else {
    [$block findInst far_buf] setLocation [expr {200 * $dbu}] [expr {11 * $dbu}]
}
foreach inst [$block getInsts] {
    $inst setPlacementStatus PLACED
}
detailed_placement

# Route
set_routing_layers -signal Metal2-Metal3
global_route
detailed_route -droute_end_iter 5 -verbose 0
write_db $::env(BUILD_DIR)/8_trim.odb
puts "patch_antenna_case: wrote $::env(CASE) case to $::env(BUILD_DIR)/8_trim.odb"
