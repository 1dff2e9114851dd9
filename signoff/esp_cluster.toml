# --------------------------------------------------------------------
# esp_cluster.toml    Cluster top-level sign-off configuration
# --------------------------------------------------------------------

include = "signoff/esp_cluster.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/esp_cluster/synth.v"
def   = "build/layout/esp_cluster/final.def"
gds   = "build/layout/esp_cluster/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/esp_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/esp_cluster.shift.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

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
