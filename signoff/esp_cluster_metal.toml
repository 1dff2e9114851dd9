# --------------------------------------------------------------------
# esp_cluster_metal.toml    Cluster sign-off with the metal fix
# --------------------------------------------------------------------

include = ["signoff/esp_cluster.limits.toml"]
design  = "designs/esp_cluster_metal.json"
patience = 3

[files]
synth = "build/synth/esp_cluster/synth.v"
def   = "build/metal/layout/esp_cluster/final.def"
gds   = "build/metal/layout/esp_cluster/final.gds"

# Kit views: the PDK's own technology LEF, which the layout is made with,
# because it carries the TopMetal2 spacing table for wide lines.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/esp_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/esp_cluster.shift.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "esp_engine"
lef  = "build/metal/layout/esp_engine/esp_engine.lef"
gds  = "build/metal/layout/esp_engine/final.gds"
lib  = { slow = "build/metal/layout/esp_engine/esp_engine_slow.lib", typical = "build/metal/layout/esp_engine/esp_engine_typ.lib", fast = "build/metal/layout/esp_engine/esp_engine_fast.lib" }
report = "build/signoff/esp_engine_metal/report.json"

# Unread inputs
[[allow]]
what   = "unread_input"
names  = ["ing_tkeep", "cpl0_data", "cpl1_data"]
reason = "ing_tkeep is ignored, since hdr_len gives the byte count, and the reserved bits of the completions (63:25) are unread, as the interface specification states"

# Constant outputs
[[allow]]
what   = "constant_output"
names  = ["job0_data", "job1_data"]
reason = "the reserved fields of a cipher job (bits 31:17, 127:116 and 255:224) are 0, as the interface specification states"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

# Reset
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the top releases the reset through its synchronizer, and the engine takes it as an asynchronous clear"

# Clock, reset and scan pins in function, every pin in shift
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# The top is not changed by the engine's metal fix: run C24's layout is
# kept whole and merged with the fixed engine's GDS.
[frozen]
start  = "build/spare/layout/esp_cluster/final.def"
keep   = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
          "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
reason = "the top is not changed by the engine's metal fix"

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
max    = 0
