# kamacite_ssw flow settings

# Design and kit
export DESIGN_NAME      = kamacite_ssw
export DESIGN_JSON      = design.json
export BUILD_DIR        = build/$(DESIGN_NAME)
export KIT_DIR          = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export TECH_LEF         = $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_tech.lef
export CELL_LEF         = $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export SLOW_LIB         = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export MACRO_NAMES      = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export MACRO_LEFS       = $(foreach m,$(MACRO_NAMES),$(KIT_DIR)/sg13g2_sram/lef/$(m).lef)
export MACRO_SLOW_LIBS  = $(foreach m,$(MACRO_NAMES),$(KIT_DIR)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
export FUNC_SDC         = constraints/func.sdc
export SHIFT_SDC        = constraints/shift.sdc
export THREADS          = 4

# Synthesis
# LANES is left to the RTL unless a value is given here
export LANES            =
export SYNTH_PERIOD_PS  = 7518
export DONT_USE_CELLS   = sg13g2_sighold sg13g2_antennanp sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_sdfbbp_1
export TIE_HI           = sg13g2_tiehi L_HI
export TIE_LO           = sg13g2_tielo L_LO
export PORT_BUFFER      = sg13g2_buf_1 A X
# Parallel-prefix carries for every adder: the CORDIC's first stage and the
# harmonic multiplier's high word missed setup by logic depth with ripple
# carries (placed -0.737 ns with them, -0.172 ns with Kogge-Stone, runs
# signoff-3 and grt-b1), for 836 more cells
export SYNTH_ADDER_MAP  = +/choices/kogge-stone.v

# Scan
export SCAN_FLOPS       = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export SCAN_KEEP_PLAIN  = u_clock_mux_sample u_clock_mux_write u_reset_sync_sample u_reset_sync_write
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS_SAMPLE = 8
export SCAN_CHAINS_WRITE  = 1
export SCAN_NOT_LAST    = *gen_bit*u_first

# Floorplan
export CORE_UTILIZATION = 53
export UTILIZATION_TOLERANCE = 1.0
export CORE_ASPECT      = 1.4
# The frozen outline, kept whatever the synthesis gives
export CORE_SIZE        = 2177.76 1557.36
export CORE_MARGIN      = 10.0
# Between facing macro rows: 60 um held the read logic until every SRAM pin
# got its diode or tie cell in the first rows outside the keep-outs; two rows
# more (67.56 um) took the first global route from 795 overflow to 1 (trials
# signoff-24 and diode-3)
export MACRO_CHANNEL    = 67.56
export MACRO_GAP        = 1.92
# Routing slot between macro columns and gap at the east edge, for the channels' nets
export MACRO_SLOT       = 144.0
export MACRO_EDGE_GAP   = 60.0
export MACRO_HALO       = 10.0
export PIN_LAYER_HORIZONTAL = Metal3
export PIN_LAYER_VERTICAL   = Metal2

# Power grid
export RAIL_WIDTH       = 0.44
export M5_STRAP_WIDTH   = 3.0
export M5_STRAP_PITCH   = 20.0
# Tapped TopMetal1 pairs, one a tap, and the narrower fill and channel pairs
# (the kit allows TopMetal1 30 um wide without a slit)
export TM1_STRAP_WIDTH  = 29.0
export TM1_FILL_WIDTH   = 8.0
# Fill pairs between two tapped pairs. Three left the Metal1 rails of the
# south channel at up to 125% of the electromigration limit (signoff-14);
# six with four-column rail stacks read 83.2% and 92.3% on a grid trial
# of that block (grid-23). Seven leave no width for the straps (PDN-0185).
export FILL_PAIRS       = 6
export TM1_PAIR_SPACING = 4.0
export SUPPLY_TAPS      = 5
# Via1 columns in each rail's stack to a TopMetal1 strap. Fewer columns
# draw less current sideways along the rails beside a tapped strap: 8 read
# 119.6% on Metal1 (signoff-17), 4 with six fill pairs 92.3% (grid-23),
# with the worst Via1 array at 33.8% of its limit.
export RAIL_STACK_COLUMNS = 4
# Metal5 tie bars between the straps: one of each net every TIE_BAR_ROWS rows
export TIE_BAR_WIDTH    = 1.2
export TIE_BAR_ROWS     = 2
# Length of each supply pin along its tapped strap
export TAP_LENGTH       = 150.0

# Placement
export ROUTING_LAYERS   = Metal2-Metal5
export PLACE_DENSITY    = 0.62
export PLACE_PAD        = 1
export SETUP_MARGIN     = 0.0
# One buffer at each SRAM output pin
export SRAM_PIN_BUFFER  = sg13g2_buf_4
# One antenna diode at each SRAM input and beside each gate on an SRAM output:
# the search reaches this far (row distance plus centre distance, um) ...
export SRAM_DIODE_REACH = 30.0
# ... and a pin whose nearest diode on its net lies further than this (centre
# to centre, um) fails the place and patch stages; it covers the keep-out,
# the search reach and the cells' half sizes
export SRAM_DIODE_CHECK = 50.0

# Clock tree
export FAST_LIB         = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export MACRO_FAST_LIBS  = $(foreach m,$(MACRO_NAMES),$(KIT_DIR)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
# Signals and clocks stay below TopMetal1, which carries the supply straps
export SIGNAL_LAYERS    = Metal2-Metal5
export CLOCK_TRUNK_BUFFER = sg13g2_buf_16
export CLOCK_TRUNK_TAPS = 3
export CTS_BUFFERS      = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# Liberty allows a fanout of 8 on every net, clock nets included
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
# A buffer every 100 um gave 11 to 13 levels below each branch, and 300 um
# left the write tree too shallow to hang the TPL macro on
export CTS_BUF_DISTANCE = 200
# Delay buffers in front of the early loads of each branch net
export CLOCK_BALANCE_CELL = sg13g2_buf_16
export SCAN_CLOCK_BUFFER = sg13g2_buf_8
# Buffer between each scan output's gate and its port
export SCAN_OUT_BUFFER  = sg13g2_buf_4
# Leaf buffer for registers that the tree builder left on an inner tree net
export CTS_LEAF_BUFFER  = sg13g2_buf_8
# Each SRAM clock has its own buffer, hung one level above the nearest leaf
# buffer, or beside it where no parent has room
export SRAM_CLOCK_BUFFER = sg13g2_buf_8
export HOLD_MARGIN      = 0.05
# A sample leaf buffer whose latest register lies this far (ns) after the median
# register on the first global routes is fed from two levels up
export CLOCK_DETOUR_LATE = 0.15
# Buffers between the write root mux and its tree, toward the sample tree's insertion
export WRITE_CLOCK_DELAY_CELL = sg13g2_buf_4
export WRITE_CLOCK_DELAY_CELLS = 8
export REPAIR_UTILIZATION = 70

# Routing
export LAYER_ADJUSTMENTS = Metal2 0.55 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.1
export ROUTE_SETUP_MARGIN = 0.3
export ROUTE_HOLD_MARGIN = 0.15
# Longest wire that repair leaves unbuffered on the global routes, in um
export MAX_WIRE_LENGTH  = 1000
export GRT_ITERATIONS   = 15
export ANTENNA_ITERATIONS = 5
export ANTENNA_MARGIN   = 20
export ANTENNA_ROUNDS   = 3
export ROUTE_THREADS    = 12
# Vias whose upper pad meets the minimum area by itself
export ROUTE_DEFAULT_VIAS = Via1_YY_s Via2_YX_s Via3_XY_s Via4_YX_s
# The router stops early once no violation is left
export ROUTE_ITERATIONS = 20

# Minimum-area patches after detailed routing: the layers searched for
# islands of routing under the LEF's AREA (patch stage)
export PATCH_LAYERS     = Metal2 Metal3 Metal4 Metal5

# Final
# No decap among the fillers, since its Metal1 breaks spacing to routed wires
export FILL_CELLS       = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export CELL_GDS         = $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export MACRO_GDS        = $(foreach m,$(MACRO_NAMES),$(KIT_DIR)/sg13g2_sram/gds/$(m).gds)
export LAYER_MAP        = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
