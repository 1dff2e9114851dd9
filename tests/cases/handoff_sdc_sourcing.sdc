# ---------------------------------------------------------------------
# handoff_sdc_sourcing.sdc    Cluster constraints that still source a file
# ---------------------------------------------------------------------

create_clock -name clk -period 8.000 [get_ports clk]

set_clock_uncertainty -setup 0.240 [get_clocks clk]
set_clock_uncertainty -hold  0.050 [get_clocks clk]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set west_inputs [get_ports {ing_tvalid ing_tdata* ing_tkeep* ing_tlast ing_tuser* egr_tready}]
set_input_delay {*}$outside -max 3.200 $west_inputs
set_input_delay {*}$outside -min 0.000 $west_inputs
