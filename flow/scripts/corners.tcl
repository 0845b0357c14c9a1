# Two-corner timing for the stages after placement

source flow/scripts/common.tcl

# Read the kit at the slow and fast corners
proc read_corners {} {
    define_corners slow fast
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_liberty -corner slow $::env(SLOW_LIB)
    foreach lib $::env(MACRO_SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    read_liberty -corner fast $::env(FAST_LIB)
    foreach lib $::env(MACRO_FAST_LIBS) {
        read_liberty -corner fast $lib
    }
}

# Connect the supplies of new cells
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$} -power
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
    global_connect
}

# Read the functional constraints with the tree in place
# scan_en is freed after the file is read, so that repair also sees the
# scan paths into each flop's SCD pin on the functional clocks. Held at 0
# they went untimed in the flow and missed hold by 1 ns in shift mode, whose
# clocks run down the same trees.
proc read_built_constraints {} {
    set ::clock_tree_built 1
    read_constraints $::env(FUNC_SDC)
    unset_case_analysis [get_ports scan_en]
    set ::unchecked_endpoints {*/SCE}
}

# Report setup and hold slack for each clock
proc report_slack {tag {clocks {clk_sample clk_write}}} {
    foreach clock $clocks {
        foreach {check corner} {max slow min fast} {
            set paths [find_timing_paths -path_group $clock -path_delay $check -scenes $corner \
                -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
            if {![llength $paths]} {
                continue
            }
            set wns [get_property [lindex $paths 0] slack]
            set tns 0.0
            set failing 0
            foreach path $paths {
                set slack [get_property $path slack]
                if {$slack < 0} {
                    set tns [expr {$tns + $slack}]
                    incr failing
                }
            }
            set kind [expr {$check eq "max" ? "setup" : "hold"}]
            puts [format "timing: %s %s %s wns %.3f ns tns %.3f ns, %d failing" \
                $tag $clock $kind $wns $tns $failing]
        }
    }
}

# Report insertion delay and skew of each domain
proc report_insertion {tag} {
    foreach corner {slow fast} {
        puts "clock: $tag at the $corner corner"
        report_clock_latency -clocks {clk_sample clk_write} -scenes $corner -digits 3
    }
}

# Report the spread of clock arrivals at the slow corner
# Percentiles over every rising-edge register and SRAM clock pin of the
# clock, and the earliest and latest few, so that a tail shows with its pins.
proc report_arrival_spread {tag clock {count 5}} {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            lappend arrivals [list [get_full_name $pin] $arrival]
        }
    }
    set arrivals [lsort -real -index 1 $arrivals]
    set n [llength $arrivals]
    if {!$n} {
        error "clock: no arrivals on $clock"
    }
    set line "clock: $tag $clock arrivals, $n pins:"
    foreach pct {0 1 5 50 95 99 100} {
        set i [expr {min($n - 1, $pct * $n / 100)}]
        append line [format " p%d %.3f" $pct [lindex $arrivals $i 1]]
    }
    puts $line
    foreach entry [concat [lrange $arrivals 0 [expr {$count - 1}]] [lrange $arrivals end-[expr {$count - 1}] end]] {
        puts [format "clock:   %.3f %s" [lindex $entry 1] [lindex $entry 0]]
    }
}

# Route in detail, then repair antennas while a violation is left
# Each round of repair costs a pass of the router, so it runs only on a
# violation, and again while one is left, up to ANTENNA_ROUNDS rounds.
proc route_detailed {stage} {
    global out
    set_thread_count $::env(ROUTE_THREADS)
    detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) \
        -output_drc $out/reports/${stage}_drc.rpt -verbose 1
    set_thread_count $::env(THREADS)
    set round 0
    while {[check_antennas -report_file $out/reports/${stage}_antenna.txt] > 0 && $round < $::env(ANTENNA_ROUNDS)} {
        incr round
        puts "$stage: antenna repair round $round"
        repair_antennas sg13g2_antennanp -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
        check_placement
        set_thread_count $::env(ROUTE_THREADS)
        detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) \
            -output_drc $out/reports/${stage}_drc.rpt -verbose 1
        set_thread_count $::env(THREADS)
    }
}
