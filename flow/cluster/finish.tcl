# ---------------------------------------------------------------------
# finish.tcl    Cluster final database, DEF, netlist and GDS
# ---------------------------------------------------------------------

set finish_from antenna

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common finish.tcl]
