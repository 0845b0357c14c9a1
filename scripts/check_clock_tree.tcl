# Clock insertion delay and skew by domain

# Read the database and its parasitics
# DB names the database after the clock tree, SPEF the extracted parasitics (placement estimate without it)
source flow/scripts/common.tcl
foreach name {DB} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "check_clock_tree: FAIL no database in \$$name"
        exit 1
    }
}
read_kit
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted ($::env(SPEF))"
} else {
    set_parasitics
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
# A trial only: WHAT_IF_CELLS lists instance and cell pairs that the timer
# swaps before measuring (the database keeps its cells, the wires their
# parasitics). The summary then says so and the check fails, so that a trial
# never stands for the block.
set what_if {}
if {[info exists ::env(WHAT_IF_CELLS)] && [string trim $::env(WHAT_IF_CELLS)] ne ""} {
    set what_if $::env(WHAT_IF_CELLS)
    if {[llength $what_if] % 2} {
        puts "check_clock_tree: FAIL WHAT_IF_CELLS is not a list of instance and cell pairs"
        exit 1
    }
    foreach {inst cell} $what_if {
        replace_cell $inst $cell
    }
    set parasitics "$parasitics, what-if: $what_if"
}
puts "check_clock_tree: $::env(DB), $parasitics"

# Limits by domain, from the root port through the test mux to every rising-edge sink
set limits {clk_sample {3.0 0.6} clk_write {2.7 0.6}}
set failures 0
foreach {clock limit} $limits {
    lassign $limit insertion_limit skew_limit
    sta::redirect_string_begin
    report_clock_latency -clock $clock -digits 3
    set report [sta::redirect_string_end]

    # Take the rise-to-rise section, which holds every register and SRAM clock pin
    set section [lindex [regexp -inline {rise -> rise\n(.*?)\n\n} $report] 1]
    if {![regexp {\n\s+([-\d.]+)\s+([-\d.]+) latency} $section -> earliest latest] ||
        ![regexp {\n\s+([-\d.]+) skew} $section -> skew]} {
        puts "check_clock_tree: FAIL $clock, no latency report to read"
        incr failures
        continue
    }
    set sinks [llength [all_registers -clock $clock -clock_pins]]
    set verdict ok
    if {$latest > $insertion_limit || $skew > $skew_limit} {
        set verdict FAIL
        incr failures
    }
    puts [format "check_clock_tree: %-4s %s, %d sinks, insertion %.3f to %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" \
        $verdict $clock $sinks $earliest $latest $insertion_limit $skew $skew_limit]
}

# Print the spread without derates, for information
# A tree builder reports skew so, as the latest minus the earliest sink arrival at the slow corner. The
# limits above apply to the derated arrivals, which is the stricter reading.
unset_timing_derate
foreach clock [dict keys $limits] {
    sta::redirect_string_begin
    report_clock_latency -clock $clock -digits 3
    set report [sta::redirect_string_end]
    set section [lindex [regexp -inline {rise -> rise\n(.*?)\n\n} $report] 1]
    if {![regexp {\n\s+([-\d.]+)\s+([-\d.]+) latency} $section -> earliest latest]} {
        puts "check_clock_tree: FAIL $clock, no latency report without derates to read"
        incr failures
        continue
    }
    puts [format "check_clock_tree: info %s without derates, insertion %.3f to %.3f ns, spread %.3f ns" \
        $clock $earliest $latest [expr {$latest - $earliest}]]
}
puts "check_clock_tree: [expr {[dict size $limits] - $failures}] of [dict size $limits] domains within their limits"
if {[llength $what_if]} {
    puts "check_clock_tree: FAIL a what-if trial ($what_if), not the block's cells"
    exit 1
}
exit [expr {$failures > 0}]
