include = "signoff/oot_subsector.limits.toml"
design = "designs/oot_subsector.json"

patience = 4

[files]
synth = "build/oot_subsector/synth.v"
odb = "build/oot_subsector/final.odb"
gds = "build/oot_subsector/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/oot_subsector.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/oot_subsector.scan_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Partition port budgets, split with the top (see the constraints guide)
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = "rst_link_n"
modes = ["func"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 20

# The partition is tested where it stands, so its bench also simulates the top's crossing buffer
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Scan chains are stitched at placement; functional mode holds the test controls low
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the chains are stitched into the scan ports at placement, after synthesis"

# Clock-domain crossings of the partition
[[crossing]]
scheme = "synchroniser"
from = ["g_station[*].u_link_receiver.align_error", "g_station[*].u_link_receiver.aligned", "g_station[*].u_link_receiver.bad_word", "g_station[*].u_link_receiver.pointer_gray", "g_station[*].u_link_receiver.pointer[8]"]
reason = "link status levels and the Gray-coded word count enter clk_core through two-flop synchronizers; the Gray count's top bit equals the binary count's, so synthesis keeps one register for both, named pointer[8], which feeds first_stage[8]; no other binary count bit may reach a synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["mask_active"]
reason = "the station mask, which changes only at crossing boundaries, enters clk_link through a two-flop synchronizer for the link-side clock gates"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "every level has the same test controls; the partition has no reset synchronizer for scan_mode to bypass"

# Hand-off views, committed from the signed-off build
[[rebuilt]]
committed = "views/oot_subsector.lef"
built = "build/oot_subsector/views_routed/oot_subsector.lef"

[[rebuilt]]
committed = "views/oot_subsector_*.lib"
built = "build/oot_subsector/views_routed/oot_subsector_*.lib"
