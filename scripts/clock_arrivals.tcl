# Sample clock arrivals by sink and by tree stage
#
# A report, not a check: it finds where the sample tree's skew comes from.
# DB names a database after the tree, SPEF extracted parasitics (the
# placement estimate without it), OUT a folder for two tab-separated files:
#   sinks.tsv   every rising-edge register and SRAM clock pin: pin, arrival
#               (ns, slow corner, derates off), x and y (um), cell
#   stages.tsv  every net of the tree above those pins: net, driver, cell,
#               x and y of the driver (um), loads, arrival at the driver's
#               input, at its output, and at its earliest and latest load
# Derates are set to 1 so that the figures are the tree's own, without OCV.
source flow/scripts/common.tcl
foreach name {DB OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock_arrivals: FAIL \$$name is not set"
        exit 1
    }
}
if {![file exists $::env(DB)]} {
    puts "clock_arrivals: FAIL no database $::env(DB)"
    exit 1
}
read_kit
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file exists $::env(SPEF)]} {
        puts "clock_arrivals: FAIL no parasitics $::env(SPEF)"
        exit 1
    }
    read_spef $::env(SPEF)
    set parasitics "extracted ($::env(SPEF))"
} else {
    set_parasitics
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
foreach early_late {-early -late} {
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate $early_late 1.0 $kind
    }
}
file mkdir $::env(OUT)

proc arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

# Sinks, and the nets above them
set sinks [open $::env(OUT)/sinks.tsv w]
set stages [open $::env(OUT)/stages.tsv w]
set seen [dict create]
set count 0
foreach pin [all_registers -rise_clock clk_sample -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    puts $sinks [join [list [get_full_name $pin] [format %.4f [get_property $pin arrival_max_rise]] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] [[$inst getMaster] getName]] \t]
    incr count
    set net [$iterm getNet]
    while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set input [$cell findITerm A]
        if {$input eq "NULL"} {
            set input [$cell findITerm CLK]
        }
        if {$input eq "NULL"} break
        set earliest ""
        set latest ""
        set loads 0
        foreach load [$net getITerms] {
            if {[$load getIoType] ne "INPUT"} continue
            set value [arrival $load]
            if {![string is double -strict $value]} continue
            incr loads
            if {$earliest eq "" || $value < $earliest} { set earliest $value }
            if {$latest eq "" || $value > $latest} { set latest $value }
        }
        lassign [$cell getLocation] x y
        puts $stages [join [list [$net getName] [$cell getName] [[$cell getMaster] getName] \
            [expr {$x / 1000.0}] [expr {$y / 1000.0}] $loads [format %.4f [arrival $input]] \
            [format %.4f [arrival $driver]] [format %.4f $earliest] [format %.4f $latest]] \t]
        set net [$input getNet]
    }
}
close $sinks
close $stages
if {!$count} {
    puts "clock_arrivals: FAIL no clk_sample clock pins"
    exit 1
}
puts "clock_arrivals: $count sinks and [dict size $seen] tree nets of clk_sample, $parasitics, in $::env(OUT)"
