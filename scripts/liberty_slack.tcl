# Setup endpoints under a chosen standard-cell Liberty

# Read the block with STDCELL_LIB, the standard-cell Liberty to time it with
if {![info exists ::env(STDCELL_LIB)]} {
    puts "liberty_slack: FAIL no file in \$STDCELL_LIB"
    exit 1
}
set probe liberty_slack
source [file join [file dirname [info script]] slow_func_timing.tcl]

# Report the worst endpoints
puts "liberty_slack: [exec grep -m1 revision $::env(STDCELL_LIB)]"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 4
