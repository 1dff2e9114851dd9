# ---------------------------------------------------------------------
# spare.tcl    Engine spare cells on the routed ECO database
# ---------------------------------------------------------------------

set spare_top_layer Metal5

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common spare.tcl]
