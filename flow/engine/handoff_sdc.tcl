# ---------------------------------------------------------------------
# handoff_sdc.tcl    Engine stand-alone constraints for hand-off
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common handoff_sdc.tcl]
