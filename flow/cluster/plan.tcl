# ---------------------------------------------------------------------
# plan.tcl    Cluster outline, engine column, strips and keep-out
# ---------------------------------------------------------------------

set design          esp_cluster
set hardened_blocks {esp_engine}

# Outline
set die_width          2800.0
set channel_width      20.0
set engine_west        400.0
set engine_orients     {R0 MX R0 MX}

# North-east keep-out for the key fuse bank
set keepout_width      500.0
set keepout_height     400.0

# Macros, found by master and placed in instance-name order. Every kit
# SRAM has its pins along the bottom edge of its LEF, so R90 faces them
# east and R270 west: the replay columns face each other as inner R90 and
# outer R270.
set macro_halo         10.0
set west_srams         RM_IHPSG13_1P_512x64_c2_bm_bist
set east_srams         RM_IHPSG13_1P_256x64_c2_bm_bist
set west_orient        R90
set east_inner_orient  R90
set east_outer_orient  R270
set east_inner_offset  60.0

# Pin bands
set pin_corner_space   5.0
set west_pin_pattern   {ing_* egr_*}
set east_pin_pattern   {job* cpl*}
set south_pin_pattern  {clk rst_n scan_en test_mode scan_in* scan_out*}
set east_scan_chains   {2 3}
set synchronizer_pattern {u_reset_sync*}
