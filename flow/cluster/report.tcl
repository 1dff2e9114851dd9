# ---------------------------------------------------------------------
# report.tcl    Cluster stage timing at one corner
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common report.tcl]
