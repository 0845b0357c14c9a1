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

# Channel trees (CLOCK_CHANNELS = 1)
# Off in the flow of record: in trials on signoff-10's placement they cut
# the routed skew's cause but crowded the channels (see doc/plan.rst).
set channel_nets {}
set channel_feeds {}
if {$::env(CLOCK_CHANNELS)} {
    # Find the channels between facing macro rows
    # A channel is the strip between two macros that overlap in x and stand
    # CLOCK_CHANNEL_GAP or less apart. The tree builder clusters by distance
    # alone, so a branch buffer outside a channel fed the registers inside it
    # across the macro, and the routed wire went round the macro's end: in
    # signoff-10 such level-6 nets took 0.35 ns where the placement estimate
    # gave 0.20, and their registers were the latest of the domain.
    set channel_gap [expr {round($::env(CLOCK_CHANNEL_GAP) * $dbu)}]
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set channels {}
    foreach lower $macro_boxes {
        lassign $lower lx0 ly0 lx1 ly1
        foreach upper $macro_boxes {
            lassign $upper ux0 uy0 ux1 uy1
            set gap [expr {$uy0 - $ly1}]
            if {$gap <= 0 || $gap > $channel_gap} continue
            if {min($lx1, $ux1) <= max($lx0, $ux0)} continue
            lappend channels [list [expr {min($lx0, $ux0)}] $ly1 [expr {max($lx1, $ux1)}] $uy0]
        }
    }

    # Give each channel a tree of its own from its mouth
    # The root buffer stands just outside one end of the channel. A chain of
    # repeaters runs to it from its slice's trunk tap: the first beside the tap,
    # the rest one every CLOCK_CHANNEL_REPEAT along the centre line and then up
    # or down beside the macros' ends, so no wire of the channel's clock crosses
    # a macro. The tree builder then sees every wire of the channel tree inside
    # the channel. After the build the chain moves to its slice's branch net
    # (see below), and the branch balancing treats the net after the chain's
    # first repeater like a branch net. SRAM clock pins on a channel's edge join
    # the channel too, and hang on its tree below.
    set core_centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set channel_index 0
    # SRAM clock pins lie within this distance inside the macro's edge
    set edge [expr {round(2.0 * $dbu)}]
    set repeat [expr {round($::env(CLOCK_CHANNEL_REPEAT) * $dbu)}]
    foreach channel $channels {
        lassign $channel cx0 cy0 cx1 cy1
        set members {}
        set others {}
        foreach iterm $sinks {
            set box [$iterm getBBox]
            set x [$box xCenter]
            set y [$box yCenter]
            if {$x > $cx0 && $x < $cx1 && $y > $cy0 - $edge && $y < $cy1 + $edge} {
                lappend members $iterm
            } else {
                lappend others $iterm
            }
        }
        set sinks $others
        if {![llength $members]} continue
        incr channel_index
        # The mouth is the end with more free room beside it, up to the next
        # macro across the channel's band (or the core's edge); a tie goes to
        # the end nearer the core's middle. The gap between two channels in one
        # row carries the read data from one bank to the other, and a root there
        # crowded its exit (trial ch4: 25 tracks wanted where 22 were free).
        set room_left [expr {$cx0 - [$core xMin]}]
        set room_right [expr {[$core xMax] - $cx1}]
        foreach box $macro_boxes {
            lassign $box mx0 my0 mx1 my1
            if {$my1 < $cy0 - $channel_gap || $my0 > $cy1 + $channel_gap} continue
            if {$mx1 <= $cx0} {
                set room_left [expr {min($room_left, $cx0 - $mx1)}]
            } elseif {$mx0 >= $cx1} {
                set room_right [expr {min($room_right, $mx0 - $cx1)}]
            }
        }
        set outside [expr {round(($::env(MACRO_HALO) + 5.0) * $dbu)}]
        if {abs($room_left - $room_right) < $dbu} {
            set left [expr {abs($cx0 - $core_centre_x) <= abs($cx1 - $core_centre_x)}]
        } else {
            set left [expr {$room_left > $room_right}]
        }
        if {$left} {
            set mouth_x [expr {$cx0 - $outside}]
        } else {
            set mouth_x [expr {$cx1 + $outside}]
        }
        set mouth_y [expr {($cy0 + $cy1) / 2}]
        set index [expr {min($taps - 1, max(0, int(($mouth_x - [$core xMin]) / $slice)))}]
        set channel_net [odb::dbNet_create $block clk_sample_channel_$channel_index]
        $channel_net setSigType CLOCK

        # Repeaters from the trunk tap to the mouth
        set start_x [expr {round([$core xMin] + ($index + 0.5) * $slice)}]
        set start_y [expr {$centre_y - $row}]
        set run_x [expr {abs($mouth_x - $start_x)}]
        set run_y [expr {abs($mouth_y - $start_y)}]
        set length [expr {$run_x + $run_y}]
        set input [$block findNet clk_sample_trunk_[expr {$index + 1}]]
        set repeaters [expr {max(0, int(ceil(double($length) / $repeat)) - 1) + 1}]
        for {set k 1} {$k <= $repeaters} {incr k} {
            set along [expr {($k - 1) * $length / $repeaters}]
            if {$along <= $run_x} {
                set x [expr {$start_x + ($mouth_x > $start_x ? $along : -$along)}]
                set y $start_y
            } else {
                set x $mouth_x
                set y [expr {$start_y + ($mouth_y > $start_y ? 1 : -1) * ($along - $run_x)}]
            }
            set next [odb::dbNet_create $block clk_sample_channel_${channel_index}_feed_$k]
            $next setSigType CLOCK
            add_buffer clk_sample_channel_${channel_index}_repeater_$k $buffer_master $input $next $x $y
            if {$k == 1} {
                lappend channel_feeds [$next getName]
            }
            set input $next
        }
        add_buffer clk_sample_channel_root_$channel_index $buffer_master \
            $input $channel_net $mouth_x $mouth_y
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $channel_net
        }
        lappend channel_nets $channel_net
        puts [format "cts: channel %d, x %.1f to %.1f um, y %.1f to %.1f um: %d sinks, root at x %.1f um, %d repeaters from trunk tap %d" \
            $channel_index [expr {$cx0 / double($dbu)}] [expr {$cx1 / double($dbu)}] \
            [expr {$cy0 / double($dbu)}] [expr {$cy1 / double($dbu)}] [llength $members] \
            [expr {$mouth_x / double($dbu)}] $repeaters [expr {$index + 1}]]
    }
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

# Build the trees below the branches
# A clock gate's output gets a tree only when its net is listed too. The
# names go over as one plain string, since the tree builder splits it at
# spaces and would keep the braces of an escaped name.
set clock_nets [lmap net [concat $branch_nets $channel_nets] {$net getName}]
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

# Move each channel's chain from its trunk tap to its branch net
# The chain hangs on the trunk while the trees are built, since the tree
# builder takes a buffer on a listed branch net for a sink and hangs it a
# level or two down that branch's tree (trial ch2). On the branch net after
# the build, it adds no pin to the trunk, whose nets keep the wide rule.
foreach feed $channel_feeds {
    set repeater [[[$block findNet $feed] getFirstOutput] getInst]
    set input [$repeater findITerm A]
    set trunk [$input getNet]
    set branch [lindex $branch_nets [expr {[regsub {^clk_sample_trunk_} [$trunk getName] ""] - 1}]]
    $trunk setDoNotTouch 0
    $input disconnect
    $input connect $branch
    $trunk setDoNotTouch 1
    puts "cts: [$repeater getName] moved from [$trunk getName] to [$branch getName]"
}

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
            # The tree builder's dummy buffers (clkload*, no output net) count as
            # tree loads in the flow of record, which puts the registers of 66
            # leaf nets behind a buffer of their own, a stage after every other
            # register (signoff-10: the latest 17 sample sinks, up to 0.33 ns
            # after the median on the extracted block). CLOCK_REAL_LOADS = 1
            # counts them as neither (trial signoff-12, doc/plan.rst).
            if {[string match sg13g2_buf_* [$master getName]]} {
                if {$::env(CLOCK_REAL_LOADS) && [[[$iterm getInst] findITerm X] getNet] eq "NULL"} continue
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

# Hang the SRAMs (SRAM_HANG_BY_ARRIVAL = 1: by arrival; 0: by tree level,
# the flow of record)
if {$::env(SRAM_HANG_BY_ARRIVAL)} {
    # Hang each SRAM on the register tree by arrival
    # Its clock pins get a buffer of their own just outside the macro's
    # keep-out, driven from the net of the same tree, with room for one more
    # load and within SRAM_HANG_DISTANCE of the pin, whose arrival plus the
    # buffer's own delay comes nearest to SRAM_CLOCK_LEAD ahead of the median
    # arrival of the registers within that distance. The SRAM clock then leads
    # its registers by about that much, which gives the read path from the macro
    # more time while it stays inside the skew limit. Arrivals are the slow
    # corner's on the placement estimate, with the clocks propagated for this
    # step only; the constraints are read again below.
    set sram_buffer [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
    set hang_distance [expr {round($::env(SRAM_HANG_DISTANCE) * $dbu)}]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    proc pin_arrival {iterm} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            return ""
        }
        return $arrival
    }

    # The buffer's delay, read off the first hang and assumed for the rest
    set buffer_delay 0.12
    set hung 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [sram_clock_pins $inst $sram_clocks] pins root
        if {![llength $pins]} continue
        set pin_box [[lindex $pins 0] getBBox]
        set pin_x [$pin_box xCenter]
        set pin_y [$pin_box yCenter]

        # The registers near the pin set the target
        set nets [clock_tree_nets [$block findNet $root]]
        set near {}
        set candidates {}
        foreach net $nets {
            set macro_load 0
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set master [[$iterm getInst] getMaster]
                if {[$master isBlock]} {
                    set macro_load 1
                }
                if {![$master isSequential] || [$master isBlock]} continue
                set box [$iterm getBBox]
                if {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y) > $hang_distance} continue
                set arrival [pin_arrival $iterm]
                if {$arrival ne ""} {
                    lappend near $arrival
                }
            }
            # Another SRAM's own clock net is no candidate
            set driver [$net getFirstOutput]
            if {$macro_load || $driver eq "NULL" || [input_count $net] >= $::env(CTS_CLUSTER_SIZE)} continue
            if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance > $hang_distance} continue
            set arrival [pin_arrival $driver]
            if {$arrival ne ""} {
                lappend candidates [list $net $arrival $distance]
            }
        }
        if {![llength $near] || ![llength $candidates]} {
            error "cts: no registers or no net with room within $::env(SRAM_HANG_DISTANCE) um of [$inst getName]"
        }
        set near [lsort -real $near]
        set target [expr {[lindex $near [expr {[llength $near] / 2}]] - $::env(SRAM_CLOCK_LEAD)}]

        # The nearest arrival wins, and 0.02 ns for every 100 um of wire breaks ties
        set best ""
        foreach candidate $candidates {
            lassign $candidate net arrival distance
            set cost [expr {abs($arrival + $buffer_delay - $target) + 0.02 * $distance / (100.0 * $dbu)}]
            if {$best eq "" || $cost < $best_cost} {
                set best $candidate
                set best_cost $cost
            }
        }
        lassign $best parent arrival distance

        # Put the SRAM's own buffer just outside its keep-out, below or above the clock pin
        hang_sram $inst $pins $parent $sram_buffer
        estimate_parasitics -placement
        set reached [pin_arrival [lindex $pins 0]]
        if {$hung == 0 && $reached ne ""} {
            set buffer_delay [expr {$reached - $arrival}]
        }
        incr hung
        puts [format "cts: %s hung on %s, %.0f um away: clock at %s ns, target %.3f ns, %d registers near it" \
            [$inst getName] [$parent getName] [expr {$distance / double($dbu)}] $reached $target [llength $near]]
    }
    unset_propagated_clock [all_clocks]
} else {
    # Hang each SRAM on the register tree
    # Its clock pins get a buffer of their own beside the macro, driven from the
    # net one level above the nearest leaf buffer of the same tree. The SRAM
    # clock then arrives about a buffer ahead of the leaf registers, never after
    # them, which gives the read path from the macro that much more time.
    set sram_buffer [[ord::get_db] findMaster sg13g2_buf_8]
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
            # Next choice (CLOCK_REAL_LOADS = 1): the net that feeds the leaf
            # buffer, which puts the SRAM's buffer beside the leaf buffer and
            # its clock at about the leaf registers' arrival
            set feed [[$leaf findITerm A] getNet]
            if {$::env(CLOCK_REAL_LOADS) && [input_count $feed] < $::env(CTS_CLUSTER_SIZE) &&
                ($beside eq "" || $distance < $beside_distance)} {
                set beside $leaf
                set beside_net $feed
                set beside_distance $distance
            }
            set driver [$feed getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
            set parent [[[$driver getInst] findITerm A] getNet]
            if {[input_count $parent] >= $::env(CTS_CLUSTER_SIZE)} continue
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
# A channel's chain counts as a branch of its own from its first repeater,
# since the trunk nets are not to be touched
set branch_names [concat [lmap net $branch_nets {$net getName}] $channel_feeds]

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

# Report
report_insertion repaired
if {$::env(CLOCK_CHANNELS)} {
    report_arrival_spread repaired clk_sample
}
report_slack repaired
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/5_cts_electrical.txt
report_checks -path_delay max -group_path_count 5 -format end > $out/reports/5_cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format end > $out/reports/5_cts_hold.txt

write_db $out/5_cts.odb
puts "cts: wrote $out/5_cts.odb"
