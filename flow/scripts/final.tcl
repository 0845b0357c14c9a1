# Final views
source flow/scripts/corners.tcl
read_corners
read_db $out/7_route.odb
set block [ord::get_db_block]
read_built_constraints
set_parasitics

# Fill the rows
filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement

# Write the database and netlist
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $out/final.v
puts "final: wrote $out/final.odb, final.def and final.v"

# Stream the GDS
# KLayout reads the DEF with the kit's LEFs given by absolute path. Through
# a .lyt they would count from the DEF's folder, and a GDS streamed from
# elsewhere then loses its signal vias with nothing more than a warning.
set lefs [concat [list $::env(TECH_LEF) $::env(CELL_LEF)] $::env(MACRO_LEFS)]
set gds [concat [list $::env(CELL_GDS)] $::env(MACRO_GDS)]
exec klayout -b -zz \
    -rd design=$::env(DESIGN_NAME) \
    -rd def_file=$out/final.def \
    -rd lef_files=[join $lefs ,] \
    -rd gds_files=[join $gds ,] \
    -rd layer_map=$::env(LAYER_MAP) \
    -rd output=$out/final.gds \
    -r flow/scripts/stream.py >@ stdout 2>@ stderr
puts "final: wrote $out/final.gds"
