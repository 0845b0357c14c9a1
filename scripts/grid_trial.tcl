# Supply grid trial on a placed block
# Builds the grid of flow/scripts/pdn.tcl, with the settings in the
# environment, on a placed database in place of its own grid, gives each
# instance the power of a sign-off run's power analysis and solves both
# rails with PDNSim, fed at the block's supply pins (the taps). It writes
# each rail's segment currents for grid_trial.py to summarize, and the
# database with the trial's grid as TRIAL.odb, on which the power-grid
# check's script can read those currents the way it reads sign-off's. It
# judges nothing: the grid is judged on the routed block by make
# check-power-grid.
#
# Environment: PLACED_DB (a placed database), POWER_TSV (instances.tsv of a
# sign-off run's power folder), TRIAL (output prefix), and the grid settings
# of flow/config.mk.
source flow/scripts/common.tcl
read_kit
read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# Take the grid off
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
        odb::dbBTerm_destroy $bterm
    }
}

# Build the grid with the flow's script, which reads and writes no database here
foreach command {read_kit read_db write_db} {
    rename ::$command ::trial_$command
    proc ::$command {args} {}
}
set failed [catch {source flow/scripts/pdn.tcl} message]
foreach command {read_kit read_db write_db} {
    rename ::$command {}
    rename ::trial_$command ::$command
}
if {$failed} {
    # A placed block holds cells made after the floorplan, which the flow
    # connects to the supplies later; the grid itself is complete by then.
    if {![string match "*supply pins unconnected" $message]} {
        error $message
    }
    puts "grid_trial: $message (cells made after the floorplan)"
}
# Join those cells to the grid, as the flow does after placement
global_connect

# Instance powers from the sign-off run
# The power report names instances without the database's escapes.
set file [open $::env(POWER_TSV)]
gets $file header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
    error "grid_trial: $::env(POWER_TSV) has no instance and total_w columns"
}
set watts [dict create]
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    dict set watts [lindex $fields 0] [lindex $fields end]
}
close $file
set powered 0
set unpowered 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
        incr powered
    } else {
        incr unpowered
    }
}
puts "grid_trial: power set on $powered instances; $unpowered instances of this block are not in the run"

set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0
foreach name {VDD VSS} {
    analyze_power_grid -net $name -enable_em -em_outfile $::env(TRIAL)_$name.current.csv
}
write_db $::env(TRIAL).odb
