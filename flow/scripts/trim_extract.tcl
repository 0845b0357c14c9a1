# Extraction of the trimmed block
# This runs in a session of its own: read back in the trim session, the new
# SPEF stopped OpenROAD with a double free (run signoff-22).
source flow/scripts/corners.tcl
source flow/scripts/extract.tcl
read_corners
read_db $out/8_trim.odb
read_built_constraints
set_parasitics
extract_routed 8_trim
report_extracted trim
report_insertion trim
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/8_trim_electrical.txt
