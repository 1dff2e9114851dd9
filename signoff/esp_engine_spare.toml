# --------------------------------------------------------------------
# esp_engine_spare.toml    Engine sign-off with spare cells
# --------------------------------------------------------------------

include = ["signoff/esp_engine.limits.toml", "signoff/esp_engine_spare.frozen.toml"]
design  = "designs/esp_engine_eco.json"
patience = 3

[files]
synth = "build/eco/synth/esp_engine/synth.v"
def   = "build/spare/layout/esp_engine/final.def"
gds   = "build/spare/layout/esp_engine/final.gds"

# Kit views: the PDK's own technology LEF, which the layout is made with,
# because it carries the TopMetal2 spacing table for wide lines.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/esp_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/esp_engine.shift.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The top's SRAMs, which the engine's bench simulates around it
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

# Reset: the top's synchronizer launches its release on clk, so the
# budget times it like any other input and no crossing is left.

# Unread inputs
[[allow]]
what   = "unread_input"
names  = ["cpl_data", "pkt_desc"]
reason = "reserved bits of the completion (63:25, and the engine number 5:4 that the lane arbiter adds) and of the ingress descriptor (63:52), which the interface specification leaves unread"

# Partition budget, derived in the specification from the floorplan
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "sg13g2_buf_4"
load_ff   = 50

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 50

# Early budget of the outputs that feed the top's flops through short
# wires, revised from the flat timing across both levels (Design
# Specification, Section 8.12)
[[timing.port]]
name      = ["job_data*", "seq_req_*", "out_valid", "out_data*", "out_last", "out_ordered", "out_thread*"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [-0.1, 4.5]
driver    = "sg13g2_buf_4"
load_ff   = 50

[[timing.port]]
name      = ["job_data*", "seq_req_*", "out_valid", "out_data*", "out_last", "out_ordered", "out_thread*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [-0.1, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 50

# The [frozen] table is in the included file, which make
# spare-frozen-tables writes. It lists the spare flip-flops, which the
# clock-tree check counts as added. Bounds on the figures from the plan,
# before the layout: 771 spares and 254 tie cells are added, and no cell
# of run E13 is moved, resized or removed. The command counts no antenna
# diode as a cell, as it counts no fill, so the 46 spare diodes are left
# out of cells_added (a first bound of 1,025 failed at 979, record
# spare-01). The 254 tie nets are new, and
# the router moves existing nets whose wires on Metal1 or Metal2 pass over
# a planned site, of which the plan finds 1,499. The first bound, two and
# a half times the tie nets from the ECO of release 1.2, failed at 680
# against 520 on a first plan (record spare-01): 353 of the 472 nets that
# the router moved then had wires over a new cell.
[[goal]]
figure = "cells_added"
min    = 979
max    = 979

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1753
