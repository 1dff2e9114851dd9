# ---------------------------------------------------------------------
# esp_cluster.shift.sdc    Cluster constraints, scan shift mode
# ---------------------------------------------------------------------

# =====================================================================
# Clock
# =====================================================================

create_clock -name clk -period 40.000 [get_ports clk]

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

# Shift holds scan_en high, so every flop loads its scan input and the
# chains are the timed paths.
set_case_analysis 1 [get_ports scan_en]

# test_mode is static and high in every test mode. It bypasses the
# reset synchronizer and opens every clock gate through its test enable.
set_case_analysis 1 [get_ports test_mode]

# =====================================================================
# Drivers and loads
# =====================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# =====================================================================
# Port budgets
# =====================================================================

# The tester drives and samples every pin a quarter period from the
# edge. Functional pins keep a budget because a flop's data pin is still
# checked while its scan input is selected. In test_mode rst_n reaches
# every flop's clear directly, so it is timed as a tester input here.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set tester_inputs  [get_ports {ing_tvalid ing_tdata* ing_tkeep* ing_tlast ing_tuser* egr_tready
                               job0_ready job1_ready cpl0_valid cpl0_data* cpl1_valid cpl1_data*
                               scan_in* rst_n}]
set tester_outputs [get_ports {ing_tready egr_tvalid egr_tdata* egr_tkeep* egr_tlast egr_tuser*
                               job0_valid job0_data* job1_valid job1_data* cpl0_ready cpl1_ready
                               scan_out*}]

set_input_delay  {*}$outside -max 10.000 $tester_inputs
set_input_delay  {*}$outside -min  0.000 $tester_inputs
set_output_delay {*}$outside -max 10.000 $tester_outputs
set_output_delay {*}$outside -min  0.000 $tester_outputs
