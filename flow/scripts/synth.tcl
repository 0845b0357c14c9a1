# Synthesis
yosys -import

set out $::env(BUILD_DIR)
set lib $::env(SLOW_LIB)
file mkdir $out/reports

# Read kit cells and macros as black boxes
read_liberty -lib $lib
foreach macro_lib $::env(MACRO_SLOW_LIBS) {
    read_liberty -lib $macro_lib
}

# Read the RTL
set parameters {}
if {$::env(LANES) ne ""} {
    lappend parameters -G LANES=$::env(LANES)
}
puts "synth: reading [llength $::env(RTL_FILES)] files"
# Assertions are for simulation, and the macro-enable properties use SVA that synthesis refuses
read_slang --ignore-assertions --top $::env(DESIGN_NAME) {*}$parameters {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN_NAME)

# Flatten and map arrays to flops
# Map arrays before generic synthesis, one register per word. Its memory passes widen an array whose
# words are all written in the same cycle (the harmonic accumulator ring) into a single word, and the
# flops then get bit names that the RTL lacks.
yosys proc
flatten
opt_clean
memory_collect
memory_map

# Keep the SRAM pin registers apart
# The TM and RM address registers load the same row, and opt_merge would fold them into one register
# driving all eight macros.
setattr -set keep 1 t:RM_IHPSG13_* %ci1 {%ci1:+[Q]} {t:$*dff*} %i

# Generic synthesis, flat
# Leave FSM recoding off to keep the RTL encoding and names of every state register.
# Adders take the parallel-prefix carry tree of SYNTH_ADDER_MAP, if set, in place of the ripple carry.
set synth_options {}
if {[info exists ::env(SYNTH_ADDER_MAP)] && $::env(SYNTH_ADDER_MAP) ne ""} {
    lappend synth_options -extra-map $::env(SYNTH_ADDER_MAP)
}
synth -top $::env(DESIGN_NAME) -flatten -nofsm {*}$synth_options
opt_clean -purge

# Name every flop after its register bit
splitnets
yosys rename -wire t:*DFF*

# Map to the kit
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty $lib {*}$dont_use
opt -purge
abc -liberty $lib -D $::env(SYNTH_PERIOD_PS) {*}$dont_use
opt_clean -purge

# Ties and port buffers
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
setundef -zero
insbuf -buf {*}$::env(PORT_BUFFER)
opt_clean -purge
check -assert

# Report
tee -q -o $out/reports/synth_stat.txt stat -liberty $lib
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# Count logic cells, leaving out buffers, ties and macros
set logic 0
set macros 0
set channel [open $out/reports/synth_stat.txt]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s+(\d+)\s+\S+\s+(sg13g2_\S+)$} $line -> count cell]} {
        if {![regexp {^sg13g2_(buf|tie)} $cell]} {
            incr logic $count
        }
    } elseif {[regexp {^\s+(\d+)\s+-\s+(RM_\S+)$} $line -> count cell]} {
        incr macros $count
    }
}
close $channel
set channel [open $out/reports/synth_cells.txt w]
puts $channel "logic_cells $logic"
puts $channel "macros $macros"
close $channel
puts "synth: logic_cells $logic, macros $macros"
