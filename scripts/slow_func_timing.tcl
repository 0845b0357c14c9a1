# A routed block at the slow corner in func mode, read as sign-off reads it
# Sourced by the timing probes. DB names a routed database and SPEF its
# slow-corner parasitics; STDCELL_LIB may name another standard-cell Liberty
# than the kit's. The SRAMs' Liberty is the kit's, read in place. The caller
# sets ::probe to its own name for the messages.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {![info exists ::env(STDCELL_LIB)]} {
    set ::env(STDCELL_LIB) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
}
foreach name {DB SPEF STDCELL_LIB} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "$::probe: FAIL no file in \$$name"
        exit 1
    }
}
read_liberty $::env(STDCELL_LIB)
foreach macro {256x48 256x32 256x16} {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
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
