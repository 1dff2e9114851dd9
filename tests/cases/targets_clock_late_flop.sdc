# ---------------------------------------------------------------------
# targets_clock_late_flop.sdc    Clock of the late-flop case
# ---------------------------------------------------------------------

create_clock -name clk -period 8.000 [get_ports clk]
set_input_delay 1.0 -clock clk [get_ports {d rst_n}]
