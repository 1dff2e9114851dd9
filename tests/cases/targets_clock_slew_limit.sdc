# ---------------------------------------------------------------------
# targets_clock_slew_limit.sdc    Tight clock-path slew of the late-flop case
# ---------------------------------------------------------------------

create_clock -name clk -period 8.000 [get_ports clk]
set_input_delay 1.0 -clock clk [get_ports {d rst_n}]
set_max_transition 0.030 -clock_path [get_clocks clk]
