# ---------------------------------------------------------------------
# ir.tcl    Static drop estimate after placement
# ---------------------------------------------------------------------

# The estimate runs at the typical corner, whatever the session's corner.
set ::env(CORNER) typ
source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common ir.tcl]

estimate_drop place
