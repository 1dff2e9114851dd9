# ---------------------------------------------------------------------
# antenna.tcl    Cluster antenna diodes after the ECO stage
# ---------------------------------------------------------------------

set antenna_top_layer TopMetal1

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common antenna_repair.tcl]
