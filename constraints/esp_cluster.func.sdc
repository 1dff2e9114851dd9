# ---------------------------------------------------------------------
# esp_cluster.func.sdc    Cluster constraints, function mode
# ---------------------------------------------------------------------

# =====================================================================
# Clock
# =====================================================================

create_clock -name clk -period 8.000 [get_ports clk]

set_clock_uncertainty -setup 0.240 [get_clocks clk]
set_clock_uncertainty -hold  0.050 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# =====================================================================
# Test controls
# =====================================================================

# Scan shift is off in function, so every flop loads its functional
# data input and the scan paths are not timed here.
set_case_analysis 0 [get_ports scan_en]

# test_mode is static and low in function. The reset synchronizer is
# then in the reset path and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

# =====================================================================
# Drivers and loads
# =====================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# =====================================================================
# Port budgets
# =====================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West edge: packet buffer
set west_inputs  [get_ports {ing_tvalid ing_tdata* ing_tkeep* ing_tlast ing_tuser* egr_tready}]
set west_outputs [get_ports {ing_tready egr_tvalid egr_tdata* egr_tkeep* egr_tlast egr_tuser*}]

set_input_delay  {*}$outside -max 3.200 $west_inputs
set_input_delay  {*}$outside -min 0.000 $west_inputs
set_output_delay {*}$outside -max 3.200 $west_outputs
set_output_delay {*}$outside -min 0.000 $west_outputs

# East edge: crypto lanes
set east_inputs  [get_ports {job0_ready job1_ready cpl0_valid cpl0_data* cpl1_valid cpl1_data*}]
set east_outputs [get_ports {job0_valid job0_data* job1_valid job1_data* cpl0_ready cpl1_ready}]

set_input_delay  {*}$outside -max 4.000 $east_inputs
set_input_delay  {*}$outside -min 0.000 $east_inputs
set_output_delay {*}$outside -max 4.000 $east_outputs
set_output_delay {*}$outside -min 0.000 $east_outputs

# South edge: scan chains
set_input_delay  {*}$outside -max 2.000 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.000 [get_ports scan_in*]
set_output_delay {*}$outside -max 2.000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.000 [get_ports scan_out*]

# =====================================================================
# Reset
# =====================================================================

# rst_n is asserted asynchronously and released through the two-flop
# synchronizer beside its pin. Only the wire to those two flops is
# bounded, and its removal is not checked because the release time is
# random with respect to clk.
set_max_delay 2.000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The synchronizer's bypass mux passes rst_n straight to every clear only
# when test_mode is high. Case analysis on test_mode does not cut the kit
# mux's A1 arc, so that arc is cut here for function alone.
set_false_path -from [get_ports rst_n] -through [get_pins -hierarchical *u_bypass/A1]
