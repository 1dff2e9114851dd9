# ---------------------------------------------------------------------
# spare.tcl    Cluster spare cells on the routed database
# ---------------------------------------------------------------------

set spare_top_layer TopMetal1

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common spare.tcl]
