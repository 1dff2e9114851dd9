# ---------------------------------------------------------------------
# finish.tcl    Engine final database, DEF, netlist and GDS
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common finish.tcl]
