# ---------------------------------------------------------------------
# eco.tcl    Engine timing and limit repair on the routed database
# ---------------------------------------------------------------------

# The sign-off extraction takes the rules' capacitance times 0.88 at the
# fast corner and 1.12 at the slow one, which read hold into an SRAM 34 ps
# earlier than this flow's extraction (runs E7 and signoff-05). The repair
# on the routed wires therefore keeps 0.06 ns of hold in hand and aims
# 0.2 ns past zero in setup. It also keeps a fifth of each slew limit and
# 15% of each load limit in hand.
set eco_top_layer       Metal5
set eco_setup_margin    0.20
set eco_hold_margin     0.06
set eco_area_per_period {}

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]
