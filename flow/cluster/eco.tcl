# ---------------------------------------------------------------------
# eco.tcl    Cluster timing and limit repair on the routed database
# ---------------------------------------------------------------------

# The sign-off extraction takes the rules' capacitance times 1.12 at the
# slow corner, which read the routed top 0.33 ns later than this flow's
# extraction on the egress merge (runs C12 and signoff-06). The repair on
# the routed wires therefore aims 0.35 ns past zero, and keeps a fifth of
# each slew limit and 15% of each load limit in hand. The top's rows are
# under 70% used, so area is cheap against slack.
set eco_top_layer       TopMetal1
set eco_setup_margin    0.35
set eco_hold_margin     0.05
set eco_area_per_period 20

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]
