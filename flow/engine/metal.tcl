# ---------------------------------------------------------------------
# metal.tcl    Engine metal fix on the routed spare database
# ---------------------------------------------------------------------

set metal_top_layer Metal5

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common metal.tcl]
