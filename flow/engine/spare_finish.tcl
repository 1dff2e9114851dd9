# ---------------------------------------------------------------------
# spare_finish.tcl    Engine final database and GDS with spares
# ---------------------------------------------------------------------

set finish_from spare

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common finish.tcl]
