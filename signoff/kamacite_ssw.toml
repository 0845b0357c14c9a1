# kamacite-ssw sign-off configuration
include = "signoff/kamacite_ssw.limits.toml"
design = "design.json"
patience = 4

# The flow's build folder, which -D build=... points at another run
[vars]
build = "build/kamacite_ssw"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# Corners read the kit's standard-cell Liberty in place (revision 0.1.4 of its release notes), the
# one that the flow and the hand-off views read. Left to its default, sign-off read an earlier
# revision (0.1.3), whose slow-corner delays gave 0.21 ns more setup slack on the same block.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# The kit's own views of each macro, read in place
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in_sample*", "scan_out_sample*", "scan_in_write", "scan_out_write"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "the tester's BIST start, synchronized by two flops in each domain"

[[crossing]]
scheme = "reset"
from = ["rst_sample_n", "rst_write_n"]
reason = "each domain's pin reset, released through its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync_sample.u_port", "u_reset_sync_write.u_port"]
reason = "each domain's port reset, which the other domain reads as its reset notice through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["bist_done_write", "bist_fail_write", "cfg_ack", "cfg_req", "desc_ack", "desc_req", "gate_event"]
reason = "handshake and flag bits between the sample and write domains, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["desc_xfer_data"]
to = ["recv_desc_data"]
reason = "descriptor word held by the sender from desc_req until desc_ack; the receiver loads it on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["cfg_xfer_data"]
to = ["recv_cfg_data"]
reason = "configuration word held by the sender from cfg_req until cfg_ack; the receiver loads it on its synchronized request"

# Result tags are 1 to 5, so the top bit of the tag field never rises
[[allow]]
what = "constant_output"
names = ["res_data[47]"]
reason = "bit 47 is the top bit of the 4-bit result tag, whose values are 1 to 5"

[power]
workload = "test=workload"
