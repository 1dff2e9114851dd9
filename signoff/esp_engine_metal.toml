# --------------------------------------------------------------------
# esp_engine_metal.toml    Engine sign-off of the metal fix
# --------------------------------------------------------------------

include = ["signoff/esp_engine.limits.toml"]
design  = "designs/esp_engine_metal.json"
patience = 3

[files]
synth = "build/metal/synth/esp_engine/synth.v"
def   = "build/metal/layout/esp_engine/final.def"
gds   = "build/metal/layout/esp_engine/final.gds"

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

# The metal fix against run E14: no cell of it, fill included, may be
# added, removed, moved or changed, so that every base layer stays, and
# the ports, pins, outline and clock tree are those of release 1.3.
[frozen]
start  = "build/spare/layout/esp_engine/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "the fixes of findings D4 and D5 rewire spare cells of run E14 in metal alone"

# Bounds from the fix before the layout (make metal-edits): 9 spares are
# connected and no cell changes. The fix touches 33 nets (9 new, 24
# whose pins change, tie nets among them). The router also moves wires
# of neighbouring nets where the new wires need room. In the spare stage
# of release 1.3 it moved 614 existing nets for 254 new ones, 2.4 a net,
# so the bound is the touched nets and three neighbours for each.
[[goal]]
figure = "cells_added"
max    = 0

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
max    = 132
