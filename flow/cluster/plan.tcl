# ---------------------------------------------------------------------
# plan.tcl    Cluster outline, engine column, strips and keep-out
# ---------------------------------------------------------------------

set design          esp_cluster
set hardened_blocks {esp_engine}

# Outline. The east strip is as wide as the keep-out above it. The west
# strip holds the SRAM column and a logic column sized for the west units
# at the start utilization, and the die width follows from the two.
set east_strip_width   500.0
set target_utilization 0.62
set site_width         0.48
set row_height         3.78

# Channels take the fewest whole rows that reach 20 um, and the west strip
# takes the rest of the die ceiling. Scan flops and repair took the west
# logic column from 62% to 80% of its rows, and its vertical tracks then
# ran out (run C8). The specification allows channels up to 40 um.
set channel_limit      40.0
set channel_floor      20.0
set die_area_limit     7.0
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

# Four chains of equal length. The west strip holds about two thirds of
# the flops, so chain 2 starts in the west and ends in the east.
set east_scan_ports    {scan_out[2] scan_in[3] scan_out[3]}
set synchronizer_pattern {u_reset_sync*}

# Strips: units by side, and bands of region rows between free rows
set west_units         {u_dispatch u_config u_sa_table u_lifetime u_egress u_reset_sync}
set east_units         {u_replay u_lane_arb}
set strip_band_rows    7
set side_fanout_limit  64

# Global-route capacity kept back for detailed routing. The west logic
# column carries every bus to the engines, and at the engine's settings
# (0.65, 0.50, 0.15) its vertical tracks fell short by a quarter; these
# routed clean in detail (run C11).
set routing_adjustments {0.30 0.30 0.10}

# Engine pin buffers. Every engine pin that both levels use has a
# buffer beside it: sg13g2_buf_4, the driver that the engine's budget
# names at its inputs. The budget gives that driver an ideal input edge,
# which no cell beside the pin can give from the top's real edges. A
# buffer and two inverters at each input would, but they filled the west
# logic column beside engines 0 and 3 until detailed routing failed
# (Design Specification, Section 8.12).
set pin_output_buffer  sg13g2_buf_4
set pin_input_buffer   sg13g2_buf_4
set pin_port_buffer    sg13g2_buf_1
set pin_branch_buffer  sg13g2_buf_8

# Longest wire that design repair leaves without a repeater. Two-pin nets
# of 4.2 mm from the replay unit to the west column read 2.99 ns of slew
# at sign-off before the routed ECO split them (run C17).
set max_wire_length    1000.0
