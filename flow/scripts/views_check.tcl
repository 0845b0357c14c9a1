# Read-back of the hand-off views

source flow/scripts/views_common.tcl
set check $::env(VIEW_CHECK)
set lef $views/$design.lef
set corners {slow typ fast}
set problems 0

# Report a problem and count it
proc problem {message} {
    global problems
    puts "views: $message"
    incr problems
}

# Read a view, failing with its name
# The readers of SDC and SPEF only warn about a name that matches nothing
# in the design, so any such warning fails the read as well.
proc read_view {command path args} {
    if {![file exists $path]} {
        error "views: $path is missing"
    }
    sta::redirect_string_begin
    set failed [catch {$command {*}$args $path} message]
    set output [sta::redirect_string_end]
    puts -nonewline $output
    if {$failed} {
        error "views: cannot read $path ($message)"
    }
    set unmatched [lsearch -all -inline [split $output \n] "*not found*"]
    if {[llength $unmatched]} {
        error "views: cannot read $path (unmatched names: [llength $unmatched])"
    }
    puts "views: read [file tail $path]"
}

# List the pin shapes of a block terminal from the outline's lower left corner
proc block_shapes {bterm die} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] \
                [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
        }
    }
    return [lsort $shapes]
}

# List the pin shapes of a macro terminal
proc master_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

if {$check eq "abstract"} {

    # Read the block and its abstract side by side
    read_db $out/final.odb
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [$die dx]
    set height [$die dy]
    read_view read_lef $lef -library
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        error "views: [file tail $lef] has no macro $design"
    }

    # Compare the outline
    if {[$master getType] ne "BLOCK"} {
        problem "$design is of class [$master getType], not BLOCK"
    }
    if {[$master getWidth] != $width || [$master getHeight] != $height} {
        problem "the outline differs from the block's [expr {double($width) / $dbu}] x [expr {double($height) / $dbu}] um"
    }

    # Compare every pin with the block
    set edge_layers [dict create \
        west $::env(PIN_LAYER_HORIZONTAL) east $::env(PIN_LAYER_HORIZONTAL) \
        south $::env(PIN_LAYER_VERTICAL) north $::env(PIN_LAYER_VERTICAL)]
    set pin_shapes {}
    set signals 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            problem "pin $name is missing"
            continue
        }
        set shapes [master_shapes $mterm]
        lappend pin_shapes {*}$shapes
        if {$shapes ne [block_shapes $bterm $die]} {
            problem "pin $name differs from the block's in its shapes"
        }
        if {[$mterm getIoType] ne [$bterm getIoType]} {
            problem "pin $name is [$mterm getIoType], not [$bterm getIoType]"
        }
        set use [$bterm getSigType]
        if {$name in $::env(VIEW_CLOCK_PORTS)} {
            set use CLOCK
        }
        if {[$mterm getSigType] ne $use} {
            problem "pin $name has use [$mterm getSigType], not $use"
        }
        if {$use in {POWER GROUND}} {
            continue
        }
        incr signals
        foreach shape $shapes {
            lassign $shape layer x0 y0 x1 y1
            set edges {}
            if {$x0 == 0} {
                lappend edges west
            }
            if {$x1 == $width} {
                lappend edges east
            }
            if {$y0 == 0} {
                lappend edges south
            }
            if {$y1 == $height} {
                lappend edges north
            }
            if {[llength $edges] != 1} {
                problem "pin $name is not on one edge of the outline"
            } elseif {$layer ne [dict get $edge_layers [lindex $edges 0]]} {
                problem "pin $name is on $layer at the [lindex $edges 0] edge"
            }
        }
    }
    foreach mterm [$master getMTerms] {
        if {[$block findBTerm [$mterm getName]] eq "NULL"} {
            problem "pin [$mterm getName] is not a port of the block"
        }
    }
    puts "views: compared $signals signal pins with the block"

    # Check the supply taps
    foreach name {VDD VSS} {
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            continue
        }
        set layers [lsort -unique [lmap shape [master_shapes $mterm] {lindex $shape 0}]]
        set taps [llength [$mterm getMPins]]
        if {$taps != $::env(SUPPLY_TAPS) || $layers ne "TopMetal1"} {
            problem "$name has $taps taps on $layers, not $::env(SUPPLY_TAPS) on TopMetal1"
        }
        puts "views: $name has $taps taps on $layers"
    }

    # Check the obstructions layer by layer
    # Every routing layer up to TopMetal1 must be covered, apart from the
    # clearance at its pins, and TopMetal2 must carry no shape at all.
    set obstructions {}
    foreach box [$master getObstructions] {
        dict lappend obstructions [[$box getTechLayer] getName] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set top_level [[$tech findLayer TopMetal1] getRoutingLevel]
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        set name [$layer getName]
        set rects [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
        if {$level == 0} {
            if {[llength $rects]} {
                problem "$name carries an obstruction"
            }
            continue
        }
        if {$level > $top_level} {
            set shapes [lsearch -all -inline -index 0 $pin_shapes $name]
            if {[llength $rects] || [llength $shapes]} {
                problem "$name carries [llength $rects] obstructions and [llength $shapes] pin shapes"
            }
            continue
        }
        set area 0.0
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
            foreach shape [lsearch -all -inline -index 0 $pin_shapes $name] {
                lassign $shape - px0 py0 px1 py1
                if {$x0 < $px1 && $px0 < $x1 && $y0 < $py1 && $py0 < $y1} {
                    problem [format "an obstruction on %s covers a pin at (%.3f, %.3f) um" $name \
                        [expr {double($px0) / $dbu}] [expr {double($py0) / $dbu}]]
                }
            }
        }
        # The pins themselves are open to the chip; only the rest counts as open
        set pin_area 0.0
        foreach shape [lsearch -all -inline -index 0 $pin_shapes $name] {
            lassign $shape - px0 py0 px1 py1
            set pin_area [expr {$pin_area + double($px1 - $px0) * ($py1 - $py0)}]
        }
        set cover [expr {100.0 * $area / (double($width) * $height)}]
        set closed [expr {100.0 * ($area + $pin_area) / (double($width) * $height)}]
        puts [format "views: %s obstruction covers %.2f%% of the outline in %d rectangles, %.2f%% with the pins" \
            $name $cover [llength $rects] $closed]
        if {$closed < 99.0} {
            problem "$name obstruction and pins leave more than 1% of the outline open"
        }
    }

    # Read the layout and compare its outline
    # KLayout prints the number of top cells and the block's bounding box.
    set gds $views/$design.gds
    set script $out/reports/views_gds.py
    set file [open $script w]
    puts $file "import pya"
    puts $file "layout = pya.Layout()"
    puts $file "layout.read(gds)"
    puts $file "top = layout.cell(design)"
    puts $file "box = top.dbbox() if top else None"
    puts $file "print('gds', len(layout.top_cells()), box.left if box else -1, box.bottom if box else -1, box.right if box else -1, box.top if box else -1)"
    close $file
    if {![file exists $gds] || [catch {exec klayout -b -rd gds=$gds -rd design=$design -r $script} result]} {
        error "views: cannot read $gds"
    }
    puts "views: read [file tail $gds]"
    lassign [lsearch -inline [split $result \n] "gds *"] - tops left bottom right top
    if {$tops != 1 || abs($right - $left - double($width) / $dbu) > 0.001 || abs($top - $bottom - double($height) / $dbu) > 0.001} {
        problem "[file tail $gds] has $tops top cells and a $design of [expr {$right - $left}] x [expr {$top - $bottom}] um"
    }

} elseif {$check eq "model"} {

    # Read the abstract and the models as the chip would
    read_lef $::env(TECH_LEF)
    read_view read_lef $lef
    define_corners {*}$corners
    foreach corner $corners {
        read_view read_liberty $views/${design}_$corner.lib -corner $corner
    }

    # Instantiate the block in a wrapper of its own
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        error "views: [file tail $lef] has no macro $design"
    }
    set buses {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$mterm getName]
        set direction [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
            set top [expr {[dict exists $buses $base] ? max($index, [lindex [dict get $buses $base] 1]) : $index}]
            dict set buses $base [list $direction $top]
        } else {
            dict set buses $name [list $direction -1]
        }
    }
    set wrapper $out/reports/${design}_wrapper.v
    set file [open $wrapper w]
    puts $file "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
    dict for {name port} $buses {
        lassign $port direction top
        puts $file [expr {$top < 0 ? "  $direction $name;" : "  $direction \[$top:0\] $name;"}]
    }
    puts $file "  $design u_block ([join [lmap name [dict keys $buses] {string cat . $name ( $name )}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ${design}_wrapper
    set inst [[ord::get_db_block] findInst u_block]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        problem "the wrapper's u_block is not the abstract's block"
    }
    puts "views: linked u_block in ${design}_wrapper with [dict size $buses] ports"

    # Read the insertion delay of each clock pin
    # OpenSTA does not time the clock tree paths of a model, so they are
    # read from the text. Each functional clock needs both at every corner,
    # and the slow corner's must be the longest.
    set previous 0.0
    foreach corner [lreverse $corners] {
        set file [open $views/${design}_$corner.lib]
        set text [read $file]
        close $file
        foreach clock {clk_sample clk_write} {
            set latency [dict create min {} max {}]
            if {[regexp "pin\\(\"$clock\"\\) \\{(.*?)\n    \\}" $text -> body]} {
                set pattern {timing_sense : positive_unate;\s+timing_type : (min|max)_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("([-0-9.]+)"\)}
                foreach {- type value} [regexp -all -inline $pattern $body] {
                    dict lappend latency $type $value
                }
            }
            if {![llength [dict get $latency min]] || ![llength [dict get $latency max]]} {
                problem "$clock has no insertion delay in ${design}_$corner.lib"
                continue
            }
            set shortest [tcl::mathfunc::min {*}[dict get $latency min]]
            set longest [tcl::mathfunc::max {*}[dict get $latency max]]
            puts [format "views: %s insertion delay at the %s corner %.3f to %.3f ns" $clock $corner $shortest $longest]
            if {$clock eq "clk_sample"} {
                if {$longest < $previous} {
                    problem "clk_sample insertion delay at the $corner corner is shorter than at a faster one"
                }
                set previous $longest
            }
        }
    }

    # Time the wrapper's ports through the models
    # With ideal clocks at the pins, every slack counts from the model's own
    # arcs, and each slower corner must leave less setup slack.
    create_clock -name clk_sample -period 7.518 [get_ports clk_sample]
    create_clock -name clk_write -period 8.0 [get_ports clk_write]
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set_input_delay 0 -clock clk_sample [get_ports {smp_valid smp_data[*] cmd_valid cmd_first cmd_data[*]}]
    set_output_delay 0 -clock clk_sample [get_ports {cmd_ready res_valid res_data[*] freq_load freq_word[*]}]
    set_output_delay 0 -clock clk_write [get_ports {wr_gate wr_nibble[*]}]
    set_load 0.020 [all_outputs]
    set previous ""
    foreach corner [lreverse $corners] {
        foreach delay {max min} {
            set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1]
            if {![llength $paths]} {
                problem "no $delay path through the model at the $corner corner"
                set slack($delay) 0.0
                continue
            }
            set slack($delay) [get_property [lindex $paths 0] slack]
        }
        puts [format "views: wrapper at the %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" \
            $corner $slack(max) $slack(min)]
        if {$previous ne "" && $slack(max) >= $previous} {
            problem "the $corner model leaves as much setup slack as a faster one"
        }
        set previous $slack(max)
    }

} elseif {$check eq "netlist"} {

    # Read the sign-off figures of the mode
    # They are read before the netlist, so that a missing or unreadable
    # report fails at once. report.json names each corner as the kit's
    # Liberty files end (slow_1p08V_125C), so the corner is found by prefix.
    set mode $::env(VIEW_MODE)
    set report $::env(SIGNOFF_OUT)/report.json
    if {![file exists $report]} {
        error "views: no sign-off figures, $report is missing"
    }
    set reader {
import json, math, sys
report = json.load(open(sys.argv[1]))
for name, value in report["figures"].items():
    if name.startswith(("setup_slack_" + sys.argv[2] + "_", "hold_slack_" + sys.argv[2] + "_")):
        if not math.isfinite(float(value)):
            raise ValueError(name + " is " + str(value))
        print("figure", name, repr(float(value)))
for name, digest in report.get("inputs", {}).items():
    if name.endswith("final.odb"):
        print("database", digest)
}
    if {[catch {exec python3 -c $reader $report $mode} text]} {
        error "views: cannot read the sign-off figures in $report ([lindex [split $text \n] end])"
    }
    set figures [dict create]
    set digests {}
    foreach line [split $text \n] {
        switch [lindex $line 0] {
            figure {dict set figures [lindex $line 1] [lindex $line 2]}
            database {lappend digests [lindex $line 1]}
        }
    }
    foreach corner $corners {
        foreach delay {max min} kind {setup hold} {
            set names [dict keys $figures ${kind}_slack_${mode}_${corner}_*_ns]
            if {[llength $names] != 1} {
                error "views: $report has [llength $names] $kind slack figures for $mode mode at the $corner corner"
            }
            set name [lindex $names 0]
            set signoff($corner,$delay) [dict get $figures $name]
            regexp "^${kind}_slack_${mode}_(.*)_ns\$" $name -> signoff_corner($corner)
        }
    }

    # Check that sign-off timed this database
    # A run with --only can list no inputs, and then no database is compared.
    set digest [lindex [exec sha256sum $out/final.odb] 0]
    if {[llength $digests] > 1} {
        error "views: $report names [llength $digests] final databases"
    } elseif {[llength $digests] && $digest ne [lindex $digests 0]} {
        error "views: the sign-off figures in $report are of another database than $out/final.odb"
    } elseif {[llength $digests]} {
        puts "views: read the $mode sign-off figures of this final.odb from $report"
    } else {
        puts "views: read the $mode sign-off figures from $report, which lists no database to compare"
    }

    # Read the netlist at every corner
    define_corners {*}$corners
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach macro_lef $::env(MACRO_LEFS) {
        read_lef $macro_lef
    }
    foreach corner $corners {
        foreach lib $::env(VIEW_LIBS_$corner) {
            read_liberty -corner $corner $lib
        }
    }
    read_view read_verilog $views/$design.v
    link_design $design

    # Annotate the parasitics
    # Every net with a load must take its values from each file. The tree's
    # dummy loads, unused outputs and buffers left without a load have no
    # wire to extract and are passed over.
    foreach corner $corners {
        read_view read_spef $views/${design}_$corner.spef -corner $corner
    }
    sta::redirect_string_begin
    set failed [catch {report_parasitic_annotation -report_unannotated} message]
    set annotation [sta::redirect_string_end]
    if {$failed || ![string match "*Found*" $annotation]} {
        error "views: no annotation report ($message)"
    }
    set missing {}
    set unloaded {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin ne "NULL" && ([$pin net] eq "NULL" || [llength [get_pins -of_objects [$pin net]]] < 2)} {
            lappend unloaded $name
        } else {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        problem "[llength $missing] loaded nets have no parasitics, among them [lrange $missing 0 4]"
    } else {
        puts "views: every loaded net is annotated"
    }
    set others [lsearch -all -inline -not $unloaded clkload*]
    puts "views: [llength $unloaded] drivers without a load passed over, [expr {[llength $unloaded] - [llength $others]}] of them dummy clock loads"
    if {[llength $others]} {
        puts "views: the others are [join $others {, }]"
    }

    # Read the mode and time it
    read_view read_sdc $views/${design}_$mode.sdc
    foreach corner $corners {
        foreach delay {max min} {
            set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1]
            if {![llength $paths]} {
                problem "no $delay path in $mode mode at the $corner corner"
                set slack($delay) 0.0
                continue
            }
            set slack($delay) [get_property [lindex $paths 0] slack]
        }
        puts [format "views: %s mode at the %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" \
            $mode $corner $slack(max) $slack(min)]
    }

    # Drive the clock ports as sign-off does
    # The exported constraints leave the clock ports undriven for the chip's
    # own tree. Sign-off drives them with the cell of every other input, and
    # that cell's delay moves any budget referenced to a clock pin (bist_start
    # in shift mode), so the cell is put back before the comparison.
    set file [open $views/${design}_$mode.sdc]
    set text [read $file]
    close $file
    set drivers {}
    foreach {- cell pin} [regexp -all -inline {set_driving_cell -lib_cell (\S+) -pin \{?([^\s\}]+)\}?} $text] {
        lappend drivers [list $cell $pin]
    }
    set drivers [lsort -unique $drivers]
    if {[llength $drivers] != 1} {
        error "views: ${design}_$mode.sdc drives its inputs with [llength $drivers] cells, not one"
    }
    lassign [lindex $drivers 0] cell pin
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set clock_ports [lsort -unique $clock_ports]
    set_driving_cell -lib_cell $cell -pin $pin [get_ports $clock_ports]
    puts "views: drove [join $clock_ports {, }] with $cell as at sign-off"

    # Compare with sign-off
    # With the same Liberty and parasitics the two agree to a few picoseconds,
    # so more than 20 ps means that they read different inputs.
    foreach corner $corners {
        foreach delay {max min} kind {setup hold} {
            set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1]
            if {![llength $paths]} {
                continue
            }
            set driven [get_property [lindex $paths 0] slack]
            set difference [expr {1000.0 * abs($driven - $signoff($corner,$delay))}]
            set both [format "%.4f ns read back, %.4f ns at sign-off (%s)" \
                $driven $signoff($corner,$delay) $signoff_corner($corner)]
            if {$difference > 20.0} {
                problem [format "%s mode %s slack at the %s corner differs from sign-off by %.1f ps: %s" \
                    $mode $kind $corner $difference $both]
            } else {
                puts [format "views: %s mode %s slack at the %s corner agrees with sign-off within %.1f ps: %s" \
                    $mode $kind $corner $difference $both]
            }
        }
    }

} else {
    error "views: unknown check $check"
}

if {$problems} {
    error "views: $problems problems in the $check views"
}
puts "views: the $check views read back"
