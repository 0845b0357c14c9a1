# Trim of the failing setup paths on the repaired block

# Cells that can delay a failing register's clock, in the order tried
export TRIM_SKEW_CELLS = sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1
# Derated sample clock skew (ns) that the stage keeps to, under the 0.6 ns limit
export TRIM_SKEW_LIMIT = 0.57

.PHONY: trim
trim: $(BUILD_DIR)/8_trim.odb

$(BUILD_DIR)/8_trim.stamp: $(BUILD_DIR)/8_eco.odb FORCE
	$(call stamp,$(BUILD_DIR)/8_eco.odb flow/trim.mk flow/scripts/trim.tcl flow/scripts/trim_extract.tcl flow/scripts/extract.tcl flow/scripts/wire_turns.tcl flow/scripts/min_area.tcl flow/scripts/min_area.py $(ECO_RULES) $(COMMON) $(CORNER_LIBS) $(SDC),SIGNAL_LAYERS ROUTE_THREADS ROUTE_ITERATIONS ANTENNA_ITERATIONS ANTENNA_MARGIN ANTENNA_ROUNDS ECO_SETUP_MARGIN ECO_HOLD_MARGIN TRIM_SKEW_CELLS TRIM_SKEW_LIMIT CTS_CLUSTER_SIZE PATCH_LAYERS)

$(BUILD_DIR)/8_trim.odb: $(BUILD_DIR)/8_trim.stamp
	$(OPENROAD) flow/scripts/trim.tcl 2>&1 | tee $(LOGS)/8_trim.log
	$(OPENROAD) flow/scripts/trim_extract.tcl 2>&1 | tee $(LOGS)/8_trim_extract.log
