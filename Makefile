# kamacite-ssw

FLOW := $(MAKE) --no-print-directory -f flow/Makefile

.PHONY: synth floorplan pdn place flow-ci check-floorplan cts global-route route patch final signoff unit-count check-sram-pins check-scan check-bist check-bist-stuck check-xstate check-clock-tree check-power-grid check-clock-trunk-current test-power-grid test-wire-turns views test-views eco trim report-clock-arrivals test-trunk-widen test-min-area test-patch-antenna test-sram-diodes check-antenna-gds test-antenna-gds

synth floorplan pdn place flow-ci check-floorplan cts global-route route patch final signoff unit-count check-sram-pins check-scan check-bist check-bist-stuck check-xstate check-clock-tree check-power-grid check-clock-trunk-current test-power-grid test-wire-turns views test-views eco trim report-clock-arrivals test-trunk-widen test-min-area test-patch-antenna test-sram-diodes check-antenna-gds test-antenna-gds:
	$(FLOW) $@
