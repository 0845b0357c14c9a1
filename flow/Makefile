# kamacite_ssw flow stages

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk

export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
LOGS := $(BUILD_DIR)/logs

# Write a stamp from files and settings, touching it only on a change
# Each stage depends on its stamp, which holds the md5 of its inputs and the
# text of its settings, so a stage runs again on a change of content and
# never for a file date alone. The stamp holds the settings that the stage
# reads rather than the whole of config.mk, so that a change to one stage's
# settings does not rerun the stages before it.
define stamp
	@mkdir -p $(dir $@) $(LOGS)
	@{ md5sum $(1); $(foreach v,$(2),echo '$(v)=$($(v))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(notdir $(basename $@)) inputs changed"; fi
endef

COMMON := flow/scripts/common.tcl flow/scripts/sram_diodes.tcl flow/scripts/layer_rc.tcl $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(SLOW_LIB) $(MACRO_SLOW_LIBS)
SDC := $(FUNC_SDC) $(SHIFT_SDC) /opt/signoff/sdc.tcl

.PHONY: synth floorplan pdn place flow-ci check-floorplan FORCE
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/2_floorplan.shift
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb
flow-ci: place check-floorplan

check-floorplan: $(BUILD_DIR)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# Synthesis
$(BUILD_DIR)/1_synth.stamp: FORCE
	@test -n "$(RTL_FILES)" || { echo "flow: no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(call stamp,$(RTL_FILES) $(DESIGN_JSON) flow/scripts/synth.tcl $(SLOW_LIB) $(MACRO_SLOW_LIBS),DESIGN_NAME LANES SYNTH_PERIOD_PS DONT_USE_CELLS TIE_HI TIE_LO PORT_BUFFER SYNTH_ADDER_MAP)

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.stamp
	yosys -c flow/scripts/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log | grep -E '^(synth:|ERROR|Warning: .*(latch|driver))' ; \
	  test $${PIPESTATUS[0]} -eq 0
	ln -sf 1_synth.v $(BUILD_DIR)/synth.v

# Floorplan, scan flops and pins
$(BUILD_DIR)/2_floorplan.stamp: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,$(BUILD_DIR)/1_synth.v flow/scripts/floorplan.tcl flow/scripts/scan_stitch.tcl $(COMMON) $(SDC),SCAN_FLOPS SCAN_KEEP_PLAIN SCAN_ENABLE_PORT SCAN_CHAINS_SAMPLE SCAN_CHAINS_WRITE SCAN_NOT_LAST CORE_UTILIZATION CORE_ASPECT CORE_SIZE CORE_MARGIN MACRO_CHANNEL MACRO_GAP MACRO_SLOT MACRO_EDGE_GAP MACRO_HALO PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.stamp
	$(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

# Shift-mode constraints on the floorplan
$(BUILD_DIR)/2_floorplan.shift: $(BUILD_DIR)/2_floorplan.odb $(SHIFT_SDC) flow/scripts/check_mode.tcl
	SDC=$(SHIFT_SDC) DB=$< $(OPENROAD) flow/scripts/check_mode.tcl 2>&1 | tee $(LOGS)/2_floorplan_shift.log
	touch $@

# Power grid
$(BUILD_DIR)/3_pdn.stamp: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD_DIR)/2_floorplan.odb flow/scripts/pdn.tcl $(COMMON),RAIL_WIDTH M5_STRAP_WIDTH M5_STRAP_PITCH TM1_STRAP_WIDTH TM1_FILL_WIDTH TM1_PAIR_SPACING FILL_PAIRS SUPPLY_TAPS TAP_LENGTH RAIL_STACK_COLUMNS TIE_BAR_WIDTH TIE_BAR_ROWS)

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/3_pdn.stamp
	$(OPENROAD) flow/scripts/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

# Placement
$(BUILD_DIR)/4_place.stamp: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call stamp,$(BUILD_DIR)/3_pdn.odb flow/scripts/place.tcl flow/scripts/scan_stitch.tcl $(COMMON) $(SDC),ROUTING_LAYERS PLACE_DENSITY PLACE_PAD SETUP_MARGIN SRAM_PIN_BUFFER SRAM_DIODE_REACH SRAM_DIODE_CHECK SCAN_CHAINS_SAMPLE SCAN_CHAINS_WRITE SCAN_NOT_LAST)

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/4_place.stamp
	$(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(LOGS)/4_place.log

# Cell count by unit, with the hierarchy kept
.PHONY: unit-count
unit-count:
	@mkdir -p $(LOGS)
	yosys -c flow/scripts/unit_count.tcl > $(LOGS)/unit_count.log 2>&1
	python3 scripts/unit_count.py $(BUILD_DIR)/reports/unit_count.txt

# SRAM pins against asynchronous reset
.PHONY: check-sram-pins
check-sram-pins: $(BUILD_DIR)/1_synth.v
	@mkdir -p $(LOGS)
	$(OPENROAD) scripts/check_sram_pins.tcl 2>&1 | tee $(LOGS)/check_sram_pins.log

# Stages after placement
# Each reads the database of the stage before it, so a placed database from
# elsewhere can be carried on with 'make -f flow/Makefile -o BUILD_DIR/4_place.odb
# -o BUILD_DIR/4_place.stamp cts'.
.PHONY: cts global-route route final signoff
cts: $(BUILD_DIR)/5_cts.odb
global-route: $(BUILD_DIR)/6_grt.odb
route: $(BUILD_DIR)/7_route.odb
patch: $(BUILD_DIR)/9_patch.odb
final: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds

CORNER_LIBS := $(FAST_LIB) $(MACRO_FAST_LIBS) flow/scripts/corners.tcl

# Clock trees and repair
$(BUILD_DIR)/5_cts.stamp: $(BUILD_DIR)/4_place.odb FORCE
	$(call stamp,$(BUILD_DIR)/4_place.odb flow/scripts/cts.tcl $(COMMON) $(CORNER_LIBS) $(SDC),SIGNAL_LAYERS CLOCK_TRUNK_BUFFER CLOCK_TRUNK_TAPS CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE SETUP_MARGIN HOLD_MARGIN WRITE_CLOCK_DELAY_CELL WRITE_CLOCK_DELAY_CELLS CLOCK_BALANCE_CELL SCAN_CLOCK_BUFFER SCAN_OUT_BUFFER CTS_LEAF_BUFFER SRAM_CLOCK_BUFFER REPAIR_UTILIZATION)

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/5_cts.stamp
	$(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(LOGS)/5_cts.log

# Shift-mode hold repair
$(BUILD_DIR)/5_shift.stamp: $(BUILD_DIR)/5_cts.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_cts.odb flow/scripts/shift_hold.tcl $(COMMON) $(CORNER_LIBS) $(SDC),ROUTE_HOLD_MARGIN REPAIR_UTILIZATION)

$(BUILD_DIR)/5_shift.odb: $(BUILD_DIR)/5_shift.stamp
	$(OPENROAD) flow/scripts/shift_hold.tcl 2>&1 | tee $(LOGS)/5_shift.log

# Global route
$(BUILD_DIR)/6_grt.stamp: $(BUILD_DIR)/5_shift.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_shift.odb flow/scripts/global_route.tcl $(COMMON) $(CORNER_LIBS) $(SDC),SIGNAL_LAYERS LAYER_ADJUSTMENTS GRT_ITERATIONS ANTENNA_ITERATIONS ANTENNA_MARGIN SETUP_MARGIN ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN REPAIR_UTILIZATION MAX_WIRE_LENGTH CLOCK_DETOUR_LATE CLOCK_BALANCE_CELL CTS_CLUSTER_SIZE)

$(BUILD_DIR)/6_grt.odb: $(BUILD_DIR)/6_grt.stamp
	$(OPENROAD) flow/scripts/global_route.tcl 2>&1 | tee $(LOGS)/6_grt.log

# Detailed route and antenna repair
$(BUILD_DIR)/7_route.stamp: $(BUILD_DIR)/6_grt.odb FORCE
	$(call stamp,$(BUILD_DIR)/6_grt.odb flow/scripts/route.tcl flow/scripts/extract.tcl $(COMMON) $(CORNER_LIBS) $(SDC),SIGNAL_LAYERS ROUTE_THREADS ROUTE_ITERATIONS ROUTE_DEFAULT_VIAS ANTENNA_ITERATIONS ANTENNA_MARGIN ANTENNA_ROUNDS)

$(BUILD_DIR)/7_route.odb: $(BUILD_DIR)/7_route.stamp
	$(OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(LOGS)/7_route.log

# Shift-mode report on the route stage's extraction
$(BUILD_DIR)/7_route.shift: $(BUILD_DIR)/7_route.odb flow/scripts/route_shift.tcl
	$(OPENROAD) flow/scripts/route_shift.tcl 2>&1 | tee $(LOGS)/7_route_shift.log
	touch $@

# Minimum-area patches on the repaired block
$(BUILD_DIR)/9_patch.stamp: $(BUILD_DIR)/8_trim.odb FORCE
	$(call stamp,$(BUILD_DIR)/8_trim.odb flow/scripts/patch.tcl flow/scripts/min_area.tcl flow/scripts/min_area.py flow/scripts/trunk_widen.py scripts/clock_trunk_current.py $(COMMON),PATCH_LAYERS SRAM_DIODE_CHECK)

$(BUILD_DIR)/9_patch.odb: $(BUILD_DIR)/9_patch.stamp
	$(OPENROAD) flow/scripts/patch.tcl 2>&1 | tee $(LOGS)/9_patch.log
	openroad -no_init -no_splash -python -exit flow/scripts/trunk_widen.py $@ 2>&1 | tee $(LOGS)/9_patch_trunk.log

# Fill, final views and GDS
$(BUILD_DIR)/final.stamp: $(BUILD_DIR)/9_patch.odb $(BUILD_DIR)/7_route.shift FORCE
	$(call stamp,$(BUILD_DIR)/9_patch.odb flow/scripts/final.tcl flow/scripts/stream.py $(COMMON) $(CORNER_LIBS) $(SDC) $(CELL_GDS) $(MACRO_GDS) $(LAYER_MAP),FILL_CELLS)

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds &: $(BUILD_DIR)/final.stamp
	$(OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(LOGS)/final.log

# Sign-off
# The machine's signoff command judges the routed block. The GDS antenna
# check runs beside it and the project's other own checks after it, whatever
# its verdict, and the target fails unless the verdict is SIGNOFF PASS and
# every own check passes.
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff
SPEF ?= $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/slow*.spef))
OWN_CHECKS := check-floorplan check-sram-pins check-scan check-bist check-bist-stuck check-xstate check-clock-tree \
	check-power-grid check-clock-trunk-current

signoff: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds
	@mkdir -p $(LOGS)
	rm -f $(LOGS)/check_antenna_gds.status
	( $(MAKE) --no-print-directory -f flow/Makefile check-antenna-gds > /dev/null 2>&1 ; \
	  echo $$? > $(LOGS)/check_antenna_gds.status ) & antenna=$$! ; \
	  signoff run signoff/kamacite_ssw.toml -D build=$(BUILD_DIR) --out $(SIGNOFF_OUT) 2>&1 | tee $(LOGS)/signoff.log ; \
	  grep -q '^SIGNOFF PASS' $(LOGS)/signoff.log ; verdict=$$? ; \
	  $(MAKE) --no-print-directory -k -f flow/Makefile $(OWN_CHECKS) CHECK_DB=$(BUILD_DIR)/final.odb \
	    SIGNOFF_OUT=$(SIGNOFF_OUT) ; own=$$? ; \
	  wait $$antenna ; cat $(LOGS)/check_antenna_gds.log ; \
	  [ "$$(cat $(LOGS)/check_antenna_gds.status 2>/dev/null)" = 0 ] || own=1 ; \
	  $(MAKE) --no-print-directory -f flow/Makefile views ; views=$$? ; \
	  echo "signoff: verdict $$(grep -E '^SIGNOFF ' $(LOGS)/signoff.log | tail -1 | cut -d' ' -f2), own checks $$([ $$own -eq 0 ] && echo passed || echo failed), views $$([ $$views -eq 0 ] && echo built || echo failed)" ; \
	  [ $$verdict -eq 0 ] && [ $$own -eq 0 ] && [ $$views -eq 0 ]

# Supply grid and clock trunk, from a signoff run's folder and the final database
.PHONY: check-power-grid check-clock-trunk-current test-power-grid
check-power-grid:
	@mkdir -p $(LOGS)
	openroad -no_init -no_splash -python -exit scripts/check_power_grid.py $(SIGNOFF_OUT) \
	  $(or $(DB),$(BUILD_DIR)/final.odb) --report $(LOGS)/power_grid.txt 2>&1 | tee $(LOGS)/check_power_grid.log

check-clock-trunk-current:
	@mkdir -p $(LOGS)
	openroad -no_init -no_splash -python -exit scripts/clock_trunk_current.py \
	  $(or $(DB),$(BUILD_DIR)/final.odb) $(SPEF) --report $(LOGS)/clock_trunk_current.txt 2>&1 \
	  | tee $(LOGS)/check_clock_trunk_current.log

test-power-grid:
	tests/power_grid/run.sh

# The eco stage's wire rewrite on a good and a bad case
.PHONY: test-wire-turns
test-wire-turns:
	tests/wire_turns/run.sh

# The patch plan beside an SRAM obstruction
.PHONY: test-min-area
test-min-area:
	tests/min_area/run.sh

# The patch stage's trunk widening on centred, shifted and blocked pieces
.PHONY: test-trunk-widen
test-trunk-widen:
	tests/trunk_widen/run.sh

# The patch stage's antenna check on a good and a bad block
.PHONY: test-patch-antenna
test-patch-antenna:
	tests/patch_antenna/run.sh

# The SRAM pin diodes and their check on a one-SRAM block, good and with faults
.PHONY: test-sram-diodes
test-sram-diodes:
	tests/sram_diodes/run.sh

# Antenna ratios on the GDS with the gates and metal inside the macros
# (scripts/check_antenna_gds.sh); it runs for about half an hour or more on
# the block, so make signoff starts it beside its sign-off run
.PHONY: check-antenna-gds test-antenna-gds
check-antenna-gds:
	@mkdir -p $(LOGS)
	scripts/check_antenna_gds.sh $(or $(GDS),$(BUILD_DIR)/final.gds) $(DESIGN_NAME) $(BUILD_DIR)/antenna_gds 2>&1 \
	  | tee $(LOGS)/check_antenna_gds.log

test-antenna-gds:
	tests/antenna_gds/run.sh

# Own checks

# Simulations on the netlist and the RTL
# The netlist checks read the most recently written stage database unless
# CHECK_DB names one. SCAN_FAULT (bypass or cut), BIST_FAULT (stuck) and
# XSTATE_FAULT (reset) plant a known fault, and the check must then fail.
export OWNCHECK_DIR ?= build/owncheck
STAGE_DBS := $(wildcard $(foreach stage,4_place 5_cts 6_grt 7_route 8_eco 8_trim final,$(BUILD_DIR)/$(stage).odb))
export CHECK_DB ?= $(if $(STAGE_DBS),$(firstword $(shell ls -t $(STAGE_DBS))))
export SCAN_FAULT BIST_FAULT XSTATE_FAULT

.PHONY: check-scan check-bist check-xstate
check-scan:
	tests/scan_shift/run.sh

check-bist:
	tests/bist_netlist/run.sh

# The same BIST run with one stuck bit in a 256x32 macro must end in its
# failure verdict. A run that stops before a verdict (no netlist, a compile
# error, a time-out) gives no such line, and a BIST that passes fails this.
.PHONY: check-bist-stuck
check-bist-stuck:
	@mkdir -p $(LOGS)
	BIST_FAULT=stuck tests/bist_netlist/run.sh > $(LOGS)/check_bist_stuck.log 2>&1 ; \
	  status=$$? ; tail -3 $(LOGS)/check_bist_stuck.log ; \
	  if [ $$status -ne 0 ] && grep -Eq '^BIST FAIL.*\([0-9]+ s\)$$' $(LOGS)/check_bist_stuck.log ; then \
	    echo "check-bist-stuck: PASS, the BIST flags the stuck bit" ; \
	  else echo "check-bist-stuck: FAIL, no failure verdict from the BIST with a stuck bit" ; exit 1 ; fi

check-xstate:
	tests/reset_xstate/run.sh

# Insertion delay and skew by domain, on the newest database after the tree
# SPEF names extracted parasitics; without it the placement estimate is used.
.PHONY: check-clock-tree
check-clock-tree:
	@mkdir -p $(LOGS)
	DB=$(CHECK_DB) SPEF=$(SPEF) $(OPENROAD) scripts/check_clock_tree.tcl 2>&1 | tee $(LOGS)/check_clock_tree.log

# Sample clock arrivals by sink and by tree stage, a report for tracing skew
# (DB, SPEF as above; OUT a folder for sinks.tsv and stages.tsv)
.PHONY: report-clock-arrivals
report-clock-arrivals:
	@mkdir -p $(LOGS)
	DB=$(CHECK_DB) SPEF=$(SPEF) OUT=$(or $(OUT),$(BUILD_DIR)/reports/clock_arrivals) \
	  $(OPENROAD) scripts/clock_arrivals.tcl 2>&1 | tee $(LOGS)/clock_arrivals.log

# Hand-off views and the repair stage on the routed block
-include flow/views.mk
include flow/eco.mk
include flow/trim.mk
