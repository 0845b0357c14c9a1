# Setup endpoints under a chosen standard-cell Liberty

# Read the views
# DB names a routed database, SPEF its slow-corner parasitics and STDCELL_LIB the standard-cell Liberty
# to time it with; the SRAMs' Liberty is the kit's, read in place.
foreach name {DB SPEF STDCELL_LIB} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "liberty_slack: FAIL no file in \$$name"
        exit 1
    }
}
read_liberty $::env(STDCELL_LIB)
foreach macro {256x48 256x32 256x16} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(DB)
read_spef $::env(SPEF)

# Apply the func constraints as sign-off does
set ::env(SIGNOFF_CORNER) slow_1p08V_125C
set ::env(SIGNOFF_ROLE) slow
set ::env(SIGNOFF_MODE) func
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Report the worst endpoints
puts "liberty_slack: [exec grep -m1 revision $::env(STDCELL_LIB)]"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 4
