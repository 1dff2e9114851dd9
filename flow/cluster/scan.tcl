# ---------------------------------------------------------------------
# scan.tcl    Cluster scan flop swap
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

load_stage pins

swap_scan_flops

save_stage scan
