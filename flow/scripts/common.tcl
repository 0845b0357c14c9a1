# Shared setup for the OpenROAD stages

set_thread_count $::env(THREADS)
source flow/scripts/sram_diodes.tcl
set out $::env(BUILD_DIR)
file mkdir $out/reports

# Read the kit
proc read_kit {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_liberty $::env(SLOW_LIB)
    foreach lib $::env(MACRO_SLOW_LIBS) {
        read_liberty $lib
    }
}

# Read a mode's constraints, failing on any name that matches nothing.
# The object finders are wrapped only while the file is read.
proc read_constraints {sdc} {
    set finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach finder $finders {
        rename ::$finder ::strict_$finder
        proc ::$finder {args} [string map [list FINDER $finder] {
            set patterns {}
            set skip 0
            foreach arg $args {
                if {$skip} {
                    set skip 0
                } elseif {$arg in {-filter -of_objects -hsc}} {
                    return [::strict_FINDER {*}$args]
                } elseif {[string match -* $arg]} {
                    continue
                } else {
                    lappend patterns {*}$arg
                }
            }
            foreach pattern $patterns {
                if {[llength [::strict_FINDER -quiet $pattern]] == 0} {
                    error "constraints: FINDER '$pattern' matches nothing"
                }
            }
            return [::strict_FINDER {*}$args]
        }]
    }
    set failed [catch {uplevel #0 [list source $sdc]} message]
    foreach finder $finders {
        rename ::$finder {}
        rename ::strict_$finder ::$finder
    }
    if {$failed} {
        error $message
    }
    puts "constraints: read $sdc"
}

# Fail on any endpoint that no constraint reaches
# Pins that match ::unchecked_endpoints are passed over: the scan enable pins
# once the flow has freed scan_en (read_built_constraints), since scan_en is
# constant in both signed-off modes and neither times them.
set ::unchecked_endpoints {}
proc check_endpoints {} {
    set problems {}
    foreach problem [sta::check_timing_cmd 0 0 0 0 1 0 0] {
        set pins {}
        foreach pin [lrange $problem 1 end] {
            set skip 0
            foreach pattern $::unchecked_endpoints {
                if {[string match $pattern $pin]} {
                    set skip 1
                    break
                }
            }
            if {!$skip} {
                lappend pins $pin
            }
        }
        if {[llength $pins]} {
            lappend problems [list [lindex $problem 0] {*}$pins]
        }
    }
    foreach problem $problems {
        puts "constraints: [lindex $problem 0]"
        foreach pin [lrange $problem 1 20] {
            puts "  $pin"
        }
    }
    if {[llength $problems]} {
        error "constraints: unconstrained endpoints"
    }
    puts "constraints: every endpoint is constrained"
}

# Wire parasitics fitted to extraction
# With two corners loaded each takes its own values. A single-corner
# session takes the slow corner's without the -corner option.
proc set_parasitics {} {
    set file [open flow/scripts/layer_rc.tcl r]
    set commands [read $file]
    close $file
    if {[sta::multi_scene]} {
        uplevel #0 $commands
        return
    }
    foreach line [split $commands \n] {
        if {[string match "set_*-corner slow *" $line]} {
            uplevel #0 [string map {"-corner slow " ""} $line]
        }
    }
}

# Report setup slack for each clock
proc report_clocks {tag} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
        if {![llength $paths]} {
            puts "timing: $tag $name has no paths"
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
        puts [format "timing: %s %s wns %.3f ns tns %.3f ns, %d of %d endpoints failing" \
            $tag $name $wns $tns $failing [llength $paths]]
    }
}

# Repair setup and take out the buffer chains it leaves
# The resizer's rebuffering can string dozens of single-load buffers in series
# on one path and then fail on it. At placement 717 of 894 rebuffer cells
# stood in such chains, one of them 50 long, and the worst path lost 1.5 ns
# once legalization spread them. Every rebuffer cell that drives or is driven
# by another alone is removed, and sizing then repairs without buffering.
# Once the block is globally routed, removing a buffer crashes the router's
# net update (GlobalRouter::removeNet), so repair there runs without
# buffering from the start.
proc repair_setup {margin utilization {routed 0}} {
    if {$routed} {
        repair_timing -setup -skip_buffer_removal -skip_buffering -setup_margin $margin -max_utilization $utilization
        return
    }
    repair_timing -setup -skip_buffer_removal -setup_margin $margin -max_utilization $utilization
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set net [[$inst findITerm A] getNet]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [llength [$net getITerms]] == 2 && [string match rebuffer* [[$driver getInst] getName]]} {
            lappend names [$inst getName] [[$driver getInst] getName]
        }
    }
    set names [lsort -unique $names]
    puts "repair: [llength $names] chained rebuffer cells removed"
    if {[llength $names]} {
        remove_buffers {*}$names
        repair_timing -setup -skip_buffer_removal -skip_buffering -setup_margin $margin -max_utilization $utilization
    }
}
