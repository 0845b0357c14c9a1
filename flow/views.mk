# Hand-off views of the final block

VIEWS := $(BUILD_DIR)/views
VIEW_NAME := $(VIEWS)/$(DESIGN_NAME)
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift

# Sign-off run whose figures the read-back must match
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff
export SIGNOFF_OUT

export RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export VIEW_CLOCK_PORTS := clk_sample clk_write scan_clk

# Kit libraries by corner
export VIEW_LIBS_slow := $(SLOW_LIB) $(MACRO_SLOW_LIBS)
export VIEW_LIBS_typ := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach m,$(MACRO_NAMES),$(KIT_DIR)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
export VIEW_LIBS_fast := $(FAST_LIB) $(MACRO_FAST_LIBS)

VIEW_FILES := $(VIEW_NAME).gds $(VIEW_NAME).lef $(VIEW_NAME).v $(VIEW_NAME)_power.v \
	$(foreach c,$(VIEW_CORNERS),$(VIEW_NAME)_$(c).spef $(VIEW_NAME)_$(c).lib) \
	$(foreach m,$(VIEW_MODES),$(VIEW_NAME)_$(m).sdc)

.PHONY: views test-views
views: $(BUILD_DIR)/final.odb $(VIEWS)/readback.ok

# Layout
$(VIEW_NAME).gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(VIEWS)
	ln -f $< $@ 2>/dev/null || cp $< $@

# Abstract, netlists and parasitics
$(VIEW_NAME).lef $(VIEW_NAME).v $(VIEW_NAME)_power.v $(foreach c,$(VIEW_CORNERS),$(VIEW_NAME)_$(c).spef) &: \
		$(BUILD_DIR)/final.odb flow/views.mk flow/scripts/views.tcl flow/scripts/views_common.tcl
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(LOGS)/views.log

# Timing models, one session per corner
$(VIEW_NAME)_%.lib: $(VIEW_NAME)_%.spef $(BUILD_DIR)/final.odb $(FUNC_SDC) flow/scripts/views_model.tcl flow/scripts/views_common.tcl
	@mkdir -p $(LOGS)
	VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" $(OPENROAD) flow/scripts/views_model.tcl 2>&1 | tee $(LOGS)/views_model_$*.log

# Constraints by mode
$(VIEW_NAME)_%.sdc: $(VIEW_NAME)_slow.spef $(VIEW_NAME)_fast.spef $(BUILD_DIR)/final.odb constraints/%.sdc \
		flow/scripts/views_sdc.tcl flow/scripts/views_common.tcl
	@mkdir -p $(LOGS)
	VIEW_MODE=$* VIEW_SDC=constraints/$*.sdc $(OPENROAD) flow/scripts/views_sdc.tcl 2>&1 | tee $(LOGS)/views_sdc_$*.log

# Stamp the sign-off report that the netlist's slack must match
# The stamp follows the report's content and SIGNOFF_OUT, so that a new run
# or another folder reads the views back again. A missing report is left to
# the check, which fails with the report's path.
$(VIEWS)/signoff.stamp: FORCE
	$(call stamp,/dev/null $(wildcard $(SIGNOFF_OUT)/report.json),SIGNOFF_OUT)

# Read every view back
# The power netlist goes to netgen, which reads it for LVS, and its log
# keeps the notes on every unconnected output.
$(VIEWS)/readback.ok: $(VIEW_FILES) $(VIEWS)/signoff.stamp flow/scripts/views_check.tcl flow/scripts/views_netgen.tcl
	@mkdir -p $(LOGS)
	@rm -f $@
	VIEW_CHECK=abstract $(OPENROAD) flow/scripts/views_check.tcl 2>&1 | tee $(LOGS)/views_check_abstract.log
	VIEW_CHECK=model $(OPENROAD) flow/scripts/views_check.tcl 2>&1 | tee $(LOGS)/views_check_model.log
	VIEW_CHECK=netlist VIEW_MODE=func $(OPENROAD) flow/scripts/views_check.tcl 2>&1 | tee $(LOGS)/views_check_func.log
	VIEW_CHECK=netlist VIEW_MODE=shift $(OPENROAD) flow/scripts/views_check.tcl 2>&1 | tee $(LOGS)/views_check_shift.log
	netgen -batch source flow/scripts/views_netgen.tcl > $(LOGS)/views_netgen.log 2>&1 ; \
	  status=$$? ; grep '^views:' $(LOGS)/views_netgen.log ; test $$status -eq 0
	touch $@
	@echo "views: every view in $(VIEWS) reads back"

# Broken views must fail the read-back
test-views: $(VIEWS)/readback.ok
	tests/views/run.sh
