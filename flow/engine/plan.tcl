# ---------------------------------------------------------------------
# plan.tcl    Engine outline, macro rows and pin bands
# ---------------------------------------------------------------------

set design          esp_engine
set hardened_blocks {}

# Outline
set die_width           1900.0
set target_utilization  0.62
# Rows of the outline fixed at RTL freeze, which later RTL keeps
set core_rows           150
set core_margin_x       4.80
set core_margin_y       3.78
set row_height          3.78

# Macro rows, west-aligned, in instance-name order
set macro_halo          10.0
set macro_gap           10.0
set macro_rows {
    {RM_IHPSG13_2P_256x32_c2_bm_bist  north  R0}
    {RM_IHPSG13_1P_64x64_c2_bm_bist   south  MX}
}

# Pin bands. The keep-out covers the lowest 400 um of the east edge of the
# mirrored engine at the top of the column, so the east pins stand above
# that with a margin of 10 um.
set keepout_height      400.0
set keepout_margin      10.0
set pin_corner_space    5.0
set west_pin_pattern    {pkt_* out_* fill_* life_* clk rst_n scan_* test_mode}
set east_pin_pattern    {seq_* job_* cpl_*}
