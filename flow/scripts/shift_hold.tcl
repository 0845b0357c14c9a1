# Shift-mode hold repair
source flow/scripts/corners.tcl
read_corners
read_db $out/5_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC)
set_parasitics

# Repair hold with both domains on scan_clk
# In shift mode both trees carry scan_clk, so a register of one domain that
# feeds a synchronizer of the other is a hold path, which the functional
# constraints leave out as a crossing (signoff-1: desc_ack into
# u_xfer_desc.u_sync, -0.154 ns at the fast corner).
estimate_parasitics -placement
report_slack shift_placed scan_clk
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -max_utilization $::env(REPAIR_UTILIZATION)
detailed_placement
check_placement
estimate_parasitics -placement
report_slack shift_repaired scan_clk
sram_diodes_follow shift

write_db $out/5_shift.odb
puts "shift: wrote $out/5_shift.odb"
