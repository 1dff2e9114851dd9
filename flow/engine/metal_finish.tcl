# ---------------------------------------------------------------------
# metal_finish.tcl    Engine final database and GDS of the metal fix
# ---------------------------------------------------------------------

set finish_from metal

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common finish.tcl]
