# Repair on the routed block

# Margins on the extracted wires, in percent of the limit and in ns
export ECO_SLEW_MARGIN  = 10
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN  = 0.05
# Outputs on failing setup paths slower than this (ns) get a buffer of this cell
export ECO_PATH_SLEW    = 0.6
export ECO_PATH_BUFFER  = sg13g2_buf_4
# Single-load cells on failing setup paths whose output is slower than this
# (ns) are set down at their load
export ECO_MOVE_SLEW    = 0.4
# Buffers the repair may not use, since it sizes a new buffer with no wire on its net,
# and the delay cells, which it otherwise takes as the smallest buffers left
export ECO_DONT_USE     = sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
# Rounds of repair, route and extraction
# A third round takes what the second one's moves and resizes bring out
export ECO_ROUNDS       = 3
# An SRAM clock pin that arrives before every register gets its own buffer in this size
export ECO_SRAM_CLOCK_BUFFER = sg13g2_buf_4
# Wires within this reach (um) of a boxed-in island are routed again with it
export ECO_ISLAND_REACH = 1.0

ECO_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

.PHONY: eco
eco: $(BUILD_DIR)/8_eco.odb

$(BUILD_DIR)/8_eco.stamp: $(BUILD_DIR)/7_route.odb FORCE
	$(call stamp,$(BUILD_DIR)/7_route.odb flow/eco.mk flow/scripts/eco.tcl flow/scripts/extract.tcl flow/scripts/wire_turns.tcl flow/scripts/min_area.tcl flow/scripts/min_area.py $(ECO_RULES) $(COMMON) $(CORNER_LIBS) $(SDC),SIGNAL_LAYERS ROUTE_THREADS ROUTE_ITERATIONS ANTENNA_ITERATIONS ANTENNA_MARGIN ANTENNA_ROUNDS REPAIR_UTILIZATION ECO_SLEW_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_PATH_SLEW ECO_PATH_BUFFER ECO_MOVE_SLEW ECO_ROUNDS ECO_ISLAND_REACH ECO_DONT_USE ECO_SRAM_CLOCK_BUFFER MACRO_HALO PATCH_LAYERS)

$(BUILD_DIR)/8_eco.odb: $(BUILD_DIR)/8_eco.stamp
	$(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(LOGS)/8_eco.log
