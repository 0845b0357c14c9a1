# Clock trees
source flow/scripts/corners.tcl
read_corners
read_db $out/4_place.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row [expr {round(3.78 * $dbu)}]
read_constraints $::env(FUNC_SDC)
set_parasitics
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_dont_use [get_lib_cells {sg13g2_sighold sg13g2_antennanp sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdfbbp_1}]

# Move the sample root mux to its clock pin
# The placer pulls the mux toward the middle of its registers, which leaves
# a millimetre of unbuffered wire between the pin and the mux.
set pin_box [[lindex [[$block findBTerm clk_sample] getBPins] 0] getBBox]
set root_x [expr {[$pin_box xMax] + round(20 * $dbu)}]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set moved 0
foreach inst [$block getInsts] {
    if {[string match u_clock_mux_sample.* [$inst getName]]} {
        $inst setLocation [expr {$root_x + ($moved % 4) * round(6 * $dbu)}] \
            [expr {$root_y + ($moved / 4) * $row}]
        $inst setPlacementStatus PLACED
        incr moved
    }
}
puts "cts: moved $moved cells of u_clock_mux_sample to x [expr {$root_x / $dbu}] um"

# Build the sample trunk
# A root buffer beside the mux drives a chain of tap buffers along the
# middle band's centre line. Each tap feeds the next one and a branch driver,
# and the branch driver owns the sinks of one vertical slice of the core.
set core [$block getCoreArea]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set taps $::env(CLOCK_TRUNK_TAPS)
set slice [expr {double([$core dx]) / $taps}]
set buffer_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]

proc add_buffer {name master input output x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set root_net [$block findNet clk_s]
set sinks {}
foreach iterm [$root_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
        lappend sinks $iterm
    }
}
set trunk_nets [list $root_net]
set previous [odb::dbNet_create $block clk_sample_trunk_0]
lappend trunk_nets $previous
add_buffer clk_sample_trunk_root $buffer_master $root_net $previous \
    [expr {$root_x + round(30 * $dbu)}] $root_y
set branch_nets {}
for {set i 1} {$i <= $taps} {incr i} {
    set x [expr {round([$core xMin] + ($i - 0.5) * $slice)}]
    set trunk [odb::dbNet_create $block clk_sample_trunk_$i]
    set branch [odb::dbNet_create $block clk_sample_branch_$i]
    add_buffer clk_sample_trunk_tap_$i $buffer_master $previous $trunk $x $centre_y
    add_buffer clk_sample_branch_root_$i $buffer_master $trunk $branch $x [expr {$centre_y + $row}]
    lappend trunk_nets $trunk
    lappend branch_nets $branch
    set previous $trunk
    puts [format "cts: tap %d at x %.1f um" $i [expr {$x / double($dbu)}]]
}

# Hand each sink to the branch of its slice
set counts [lrepeat $taps 0]
foreach iterm $sinks {
    set x [[$iterm getBBox] xCenter]
    set index [expr {min($taps - 1, max(0, int(($x - [$core xMin]) / $slice)))}]
    $iterm disconnect
    $iterm connect [lindex $branch_nets $index]
    lset counts $index [expr {[lindex $counts $index] + 1}]
}
puts "cts: sinks per branch $counts"

# Give the trunk a wide rule and keep repair off it
# The detailed router still draws each trunk net at default width within
# three tracks of a cell pin on Metal1 and Metal2, which it does for every
# net with a rule and which no setting of this release turns off.
create_ndr -name clock_trunk -width {*2} -spacing {*2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_dont_touch [get_nets [lmap net $trunk_nets {$net getName}]]

# Buffer scan_clk out to the two root muxes
# The pin drove 3.4 mm of wire to the scan side of both muxes, and the flops
# behind them saw 204 ps of slew. A buffer at the pin feeds a splitter on the
# centre line, which drives a buffer beside each mux, with a repeater
# halfway to the write mux.
set scan_net [$block findNet scan_clk]
set scan_loads [dict create]
foreach iterm [$scan_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    dict lappend scan_loads [regsub {^u_clock_mux_} [lindex [split [[$iterm getInst] getName] .] 0] ""] $iterm
    $iterm disconnect
}
set scan_master [[ord::get_db] findMaster $::env(SCAN_CLOCK_BUFFER)]
set scan_x [[[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox] xCenter]
set scan_y [expr {$centre_y - 2 * $row}]
proc scan_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}
set scan_port [scan_net scan_clk_port]
add_buffer scan_clk_port_buffer $scan_master $scan_net $scan_port $scan_x [expr {[$core yMin] + $row}]
set scan_centre [scan_net scan_clk_centre]
add_buffer scan_clk_splitter $scan_master $scan_port $scan_centre $scan_x $scan_y
foreach root [lsort [dict keys $scan_loads]] {
    set loads [dict get $scan_loads $root]
    set x 0
    set y 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads] - $row}]
    set input $scan_centre
    if {abs($x - $scan_x) > round(800 * $dbu)} {
        set input [scan_net scan_clk_${root}_repeat]
        add_buffer scan_clk_${root}_repeater $scan_master $scan_centre $input [expr {($x + $scan_x) / 2}] $scan_y
    }
    set output [scan_net scan_clk_${root}]
    add_buffer scan_clk_${root}_buffer $scan_master $input $output $x $y
    foreach iterm $loads {
        $iterm connect $output
    }
    puts [format "cts: scan_clk buffered to %s at x %.1f um" $root [expr {$x / double($dbu)}]]
}

# Buffer the scan outputs at their ports
# Each scan output is driven by the AND gate that holds it low outside
# shift, and a port wants a buffer between it and logic.
set port_master [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {![string match scan_out_* [$bterm getName]]} continue
    # The port keeps its net, whose name is the port's, and the gate moves to
    # a new net: a netlist writer joins a port to the net of its own name.
    set port_net [$bterm getNet]
    set base [string trimright [regsub -all {[][]} [$bterm getName] _] _]
    set gate_net [odb::dbNet_create $block "${base}_gate"]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $gate_net
        }
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax] - round(5 * $dbu))}]
    set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax] - $row)}]
    add_buffer "${base}_port_buffer" $port_master $gate_net $port_net $x $y
    incr port_buffers
}
puts "cts: $port_buffers scan outputs buffered at their ports"
connect_supplies

# Legalize the root, trunk and scan_clk buffers
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clk_sample_trunk_* [$inst getName]] || [string match clk_sample_branch_root_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Take the SRAM clock pins off their nets
# The tree builder gives macros a tree of their own, which clocked them 0.85 ns
# ahead of the registers. They join the register tree after it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK A_BIST_CLK} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend sram_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $sram_clocks] SRAM clock pins held out of the tree"
# Their diodes leave the clock nets with them, since the trunks are walked as
# nets of one load each; each diode follows its pin back at the end of the stage
set held_diodes [sram_diodes_hold [lmap entry $sram_clocks {lindex $entry 0}]]
puts "cts: $held_diodes SRAM clock pin diodes held out with their pins"

# Build the trees below the branches
# A clock gate's output gets a tree only when its net is listed too. The
# names go over as one plain string, since the tree builder splits it at
# spaces and would keep the braces of an escaped name.
set clock_nets [lmap net $branch_nets {$net getName}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}

# Delay the write clock's root toward the sample tree's insertion
# In shift mode scan_clk runs down both trees, and the ports are budgeted
# from the mean arrival over all registers, which the sample tree sets. The
# write tree's 1.1 ns against the sample tree's 2.5 ns missed output hold at
# the write pins by 0.67 ns and port skew by 0.04 ns in signoff-0. A chain
# of buffers between the write root mux and its tree takes up the
# difference; clk_write's own ports are budgeted from its registers' mean
# arrival, so functional timing does not move.
set write_root [$block findNet clk_w]
set write_sinks {}
foreach iterm [$write_root getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
        lappend write_sinks $iterm
    }
}
set driver_box [[[$write_root getFirstOutput] getInst] getBBox]
set delay_master [[ord::get_db] findMaster $::env(WRITE_CLOCK_DELAY_CELL)]
set previous $write_root
for {set i 1} {$i <= $::env(WRITE_CLOCK_DELAY_CELLS)} {incr i} {
    set next [odb::dbNet_create $block clk_write_delay_$i]
    $next setSigType CLOCK
    add_buffer clk_write_delay_buffer_$i $delay_master $previous $next \
        [expr {[$driver_box xMin] - $i * round(4.8 * $dbu)}] [$driver_box yMin]
    set previous $next
}
foreach iterm $write_sinks {
    $iterm disconnect
    $iterm connect $previous
}
connect_supplies
detailed_placement
puts "cts: $::env(WRITE_CLOCK_DELAY_CELLS) $::env(WRITE_CLOCK_DELAY_CELL) ahead of the write tree"
lappend clock_nets [$previous getName]

puts "cts: trees on $clock_nets"
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join $clock_nets] \
    -root_buf $::env(CLOCK_TRUNK_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -apply_ndr none \
    -repair_clock_nets
report_cts

# Give the write trunk the wide rule and keep repair off it
# From the root mux to the tree's first branch the write clock runs through
# the delay buffers and the tree builder's root buffer, one load per net.
# Each such net gets the sample trunk's rule; the first net with more than
# one load is the first branch and stays on the tree's default rule.
set write_trunk {}
set net $write_root
while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    lappend write_trunk $net
    set net [[$inst findITerm X] getNet]
}
if {[llength $write_trunk] < $::env(WRITE_CLOCK_DELAY_CELLS) + 1} {
    error "cts: the write trunk has [llength $write_trunk] nets, fewer than its root and delay buffers"
}
foreach net $write_trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_dont_touch [get_nets [lmap net $write_trunk {$net getName}]]
puts "cts: write trunk on [join [lmap net $write_trunk {$net getName}]]"

proc clock_tree_nets {root} {
    set nets [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL" || [lsearch -exact $nets $output] >= 0} continue
            lappend nets $output
            lappend queue $output
        }
    }
    return $nets
}

proc input_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { incr count }
    }
    return $count
}

# A trunk net carries no SRAM clock buffer
proc on_trunk {net} {
    return [expr {[$net getNonDefaultRule] ne "NULL"}]
}

# Give registers on inner tree nets a leaf buffer of their own
# The tree builder hangs a few registers on a net that also drives leaf
# buffers, such as a level-six net across a macro row with five buffer_16
# loads (signoff-3: 182 ps of clock slew at the typical corner against
# 150 ps). Such registers get a buffer beside them, which puts them at the
# leaf level of their neighbours and off the slow inner net.
set leaf_master [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)]
set moved_sinks 0
set inner_nets 0
foreach root $clock_nets {
    foreach net [clock_tree_nets [$block findNet $root]] {
        set tree_loads 0
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set master [[$iterm getInst] getMaster]
            # Dummy inverter loads count as neither; clock gates stay where they are.
            # So do the tree builder's dummy buffers (clkload*, no output net): counted
            # as tree loads, they put the registers of 66 leaf nets behind a buffer of
            # their own, a stage after every other register (signoff-10: the latest 17
            # sample sinks, up to 0.33 ns after the median on the extracted block).
            if {[string match sg13g2_buf_* [$master getName]]} {
                if {[[[$iterm getInst] findITerm X] getNet] eq "NULL"} continue
                incr tree_loads
            } elseif {[$master isSequential] && ![$master isBlock] && ![string match *lgcp* [$master getName]]} {
                lappend sinks $iterm
            }
        }
        if {!$tree_loads || ![llength $sinks]} continue
        set x 0
        set y 0
        foreach iterm $sinks {
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
        }
        set x [expr {$x / [llength $sinks]}]
        set y [expr {$y / [llength $sinks] + $row}]
        incr inner_nets
        set base [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
        set leaf_net [odb::dbNet_create $block "${base}_sinks"]
        $leaf_net setSigType CLOCK
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $leaf_net
            incr moved_sinks
        }
        add_buffer "${base}_sink_buffer" $leaf_master $net $leaf_net $x $y
    }
}
puts "cts: $moved_sinks registers on $inner_nets inner tree nets moved behind a leaf buffer"
connect_supplies
detailed_placement

# The clock pins of one SRAM and the name of the net they came from
proc sram_clock_pins {inst sram_clocks} {
    set pins {}
    set root ""
    foreach entry $sram_clocks {
        lassign $entry iterm name
        if {[$iterm getInst] eq $inst} {
            lappend pins $iterm
            set root $name
        }
    }
    return [list $pins $root]
}

# Give an SRAM's clock pins a buffer of their own, just outside the macro's
# keep-out below or above the pins, driven from the net parent
proc hang_sram {inst pins parent master} {
    global block dbu row
    set pin_box [[lindex $pins 0] getBBox]
    set pin_x [$pin_box xCenter]
    set pin_y [$pin_box yCenter]
    set name [regsub -all {[./]} [regsub {[./]u_macro$} [$inst getName] ""] _]
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    set box [$inst getBBox]
    set halo [expr {round(($::env(MACRO_HALO) + 1.0) * $dbu)}]
    if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
        set y [expr {[$box yMin] - $halo - $row}]
    } else {
        set y [expr {[$box yMax] + $halo}]
    }
    add_buffer "${name}_clock_buffer" $master $parent $net $pin_x $y
    foreach iterm $pins {
        $iterm connect $net
    }
}

# Hang each SRAM on the register tree
# Its clock pins get a buffer of their own beside the macro, driven from the
# net one level above the nearest leaf buffer of the same tree. The SRAM
# clock then arrives about a buffer ahead of the leaf registers, never after
# them, which gives the read path from the macro that much more time.
set sram_buffer [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set hung 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [sram_clock_pins $inst $sram_clocks] pins root
    if {![llength $pins]} continue
    set pin_box [[lindex $pins 0] getBBox]
    set pin_x [$pin_box xCenter]
    set pin_y [$pin_box yCenter]

    # Find the leaf buffer nearest the clock pin whose parent has room for one load
    set best ""
    set best_distance 0
    set fallback ""
    set fallback_distance 0
    set beside ""
    set beside_distance 0
    foreach net [clock_tree_nets [$block findNet $root]] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set leaf [$driver getInst]
        if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} continue
        set flops 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm getIoType] eq "INPUT" && [$master isSequential] && ![$master isBlock]} { incr flops }
        }
        if {!$flops} continue
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        # Fallback: the leaf net itself, when no parent has room
        if {[input_count $net] < $::env(CTS_CLUSTER_SIZE) && ($fallback eq "" || $distance < $fallback_distance)} {
            set fallback $leaf
            set fallback_net $net
            set fallback_distance $distance
        }
        # Next choice: the net that feeds the leaf buffer, which puts the SRAM's
        # buffer beside the leaf buffer and its clock at about the leaf registers'
        # arrival
        set feed [[$leaf findITerm A] getNet]
        if {[input_count $feed] < $::env(CTS_CLUSTER_SIZE) && ![on_trunk $feed] &&
            ($beside eq "" || $distance < $beside_distance)} {
            set beside $leaf
            set beside_net $feed
            set beside_distance $distance
        }
        set driver [$feed getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        set parent [[[$driver getInst] findITerm A] getNet]
        if {[input_count $parent] >= $::env(CTS_CLUSTER_SIZE) || [on_trunk $parent]} continue
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_parent $parent
            set best_distance $distance
        }
    }
    # Where every parent is full, the SRAM goes beside the nearest leaf
    # buffer whose feeding net has room
    if {$best eq "" && $beside ne ""} {
        set best $beside
        set best_parent $beside_net
        set best_distance $beside_distance
        puts "cts: [$inst getName] beside a leaf buffer, since no parent has room"
    }
    # Where that is full too, as on the small write tree with more
    # registers, the SRAM goes on a leaf net with room: its clock then
    # arrives one buffer after the leaf registers instead of before them.
    if {$best eq "" && $fallback ne ""} {
        set best $fallback
        set best_parent $fallback_net
        set best_distance $fallback_distance
        puts "cts: [$inst getName] on a leaf net, since no parent has room"
    }
    if {$best eq ""} {
        error "cts: no leaf buffer with room near [$inst getName]"
    }

    # Put the SRAM's own buffer just outside its keep-out, below or above the clock pin
    set parent $best_parent
    hang_sram $inst $pins $parent $sram_buffer
    incr hung
    puts [format "cts: %s hung on %s, %.0f um from leaf %s" [$inst getName] [$parent getName] [expr {$best_distance / double($dbu)}] [$best getName]]
}
puts "cts: $hung SRAMs on the register tree"
connect_supplies
detailed_placement

# Propagate the clocks and budget the ports from the tree
read_built_constraints
set_parasitics
estimate_parasitics -placement
report_insertion tree

# Balance the loads of each branch net
# The tree builder balances every listed net on its own. The lane gate's
# registers therefore arrive a gate and a subtree after the free registers
# of their branch, and each branch trails the one before it by a trunk tap.
# Every load of a branch net whose registers arrive early gets buffers in
# front of it, about one for each buffer delay it lacks against the latest,
# judged by the middle of each load's range of arrivals.
# The enable flops of the root muxes are left out of timing meanwhile,
# because their data arrival runs on through the mux into the whole tree.
set mux_flops [get_cells {u_clock_mux_*.u_*_first u_clock_mux_*.u_*_second}]
set_disable_timing $mux_flops
set balance_master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_CELL)]
set branch_names [lmap net $branch_nets {$net getName}]

proc branch_load_arrivals {branch_names} {
    set arrivals [dict create]
    foreach pin [all_registers -clock clk_sample -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        set load [sta::sta_to_db_pin $pin]
        set net [$load getNet]
        while {$net ne "NULL" && [lsearch -exact $branch_names [$net getName]] < 0} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                set net NULL
                break
            }
            set inst [$driver getInst]
            set load [$inst findITerm A]
            if {$load eq "NULL"} {
                set load [$inst findITerm CLK]
            }
            set net [$load getNet]
        }
        if {$net eq "NULL"} continue
        dict lappend arrivals $load $arrival
    }

    # Take the middle of each load's range, so that the widest ranges decide the skew
    dict for {load values} $arrivals {
        set values [lsort -real $values]
        dict set arrivals $load [expr {([lindex $values 0] + [lindex $values end]) / 2}]
    }
    return $arrivals
}

# Insert one buffer per early load, then the rest by the delay it added
set step 0.1
set inserted 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set arrivals [branch_load_arrivals $branch_names]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set added {}
    dict for {load arrival} $arrivals {
        set count [expr {$pass == 1 ? 1 : int(($latest - $arrival) / $step + 0.5)}]
        if {$latest - $arrival < $step / 2 || $count < 1} continue
        set target [[$load getInst] getName]
        lassign [[$load getInst] getLocation] x y
        for {set k 0} {$k < $count} {incr k} {
            incr inserted
            set net [$load getNet]
            set between [odb::dbNet_create $block clk_sample_balance_$inserted]
            $between setSigType CLOCK
            $load disconnect
            $load connect $between
            set buffer [add_buffer clk_sample_balance_buffer_$inserted $balance_master $net $between \
                [expr {$x + $k * round(6 * $dbu)}] [expr {$y - $row}]]
            set load [$buffer findITerm A]
        }
        lappend added [list $load $arrival $count]
        puts [format "cts: pass %d, %d %s ahead of %s, %.3f ns early" $pass $count \
            $::env(CLOCK_BALANCE_CELL) $target [expr {$latest - $arrival}]]
    }
    if {![llength $added]} break
    connect_supplies
    detailed_placement
    estimate_parasitics -placement

    # Measure the delay that one buffer added
    if {$pass == 1} {
        set arrivals [branch_load_arrivals $branch_names]
        set gains {}
        foreach entry $added {
            lassign $entry load before count
            if {[dict exists $arrivals $load]} {
                lappend gains [expr {[dict get $arrivals $load] - $before}]
            }
        }
        if {[llength $gains]} {
            set step [expr {max(0.03, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
        }
        puts [format "cts: one %s adds %.3f ns" $::env(CLOCK_BALANCE_CELL) $step]
    }
}
unset_disable_timing $mux_flops
puts "cts: $inserted buffers balance the sample branches"
report_insertion balanced
report_slack tree

# Repair setup, then hold at the fast corner
repair_setup $::env(SETUP_MARGIN) $::env(REPAIR_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
    -max_utilization $::env(REPAIR_UTILIZATION)

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
check_endpoints

# The SRAM clock pins hang on nets of their own now: their diodes follow
sram_diodes_follow cts

# Report
report_insertion repaired
report_arrival_spread repaired clk_sample
report_slack repaired
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/5_cts_electrical.txt
report_checks -path_delay max -group_path_count 5 -format end > $out/reports/5_cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format end > $out/reports/5_cts_hold.txt

write_db $out/5_cts.odb
puts "cts: wrote $out/5_cts.odb"
