# ---------------------------------------------------------------------
# flat_uncertainty.sdc    Function constraints with a setup miss
# ---------------------------------------------------------------------

source constraints/esp_cluster.func.sdc

# Five nanoseconds of setup uncertainty leave every long path short
set_clock_uncertainty -setup 5.000 [get_clocks clk]
