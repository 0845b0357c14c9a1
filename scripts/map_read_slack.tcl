# Map read slack at the slow corner

# Read the block with the kit's Liberty
set probe map_read_slack
source [file join [file dirname [info script]] slow_func_timing.tcl]

# Report the worst path of each map macro and of the bank mux
set failures 0
foreach quad {tm rm} {
    set outputs [get_pins u_loop_core.u_feedforward.u_${quad}_*.u_macro/A_DOUT*]
    set reads [get_pins u_loop_core.u_feedforward.${quad}_read*/D]
    if {![llength $outputs] || ![llength $reads]} {
        puts "map_read_slack: FAIL no [string toupper $quad] macro outputs or read registers"
        incr failures
        continue
    }
    foreach stage {"macro to pin register" "bank mux to read register"} {
        # Read each path before the next search, which frees it
        if {$stage eq "macro to pin register"} {
            set path [lindex [find_timing_paths -through $outputs -path_delay max -group_path_count 1] 0]
        } else {
            set path [lindex [find_timing_paths -to $reads -path_delay max -group_path_count 1] 0]
        }
        if {$path eq ""} {
            puts "map_read_slack: FAIL no [string toupper $quad] path for the $stage"
            incr failures
            continue
        }
        puts [format "map_read_slack: %s %-26s %+.3f ns  %s to %s" [string toupper $quad] $stage \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}
exit [expr {$failures > 0}]
