# ---------------------------------------------------------------------
# view_sdc.tcl    Constraints for timing views, without driving cells
# ---------------------------------------------------------------------

# A timing model written under set_driving_cell folds the slow library's
# driver into every arc, so the views are written from a copy without it.
proc write_view_sdc {source_file target_file} {
    set source [open $source_file r]
    set target [open $target_file w]
    foreach line [split [read $source] "\n"] {
        if {![regexp {^\s*set_driving_cell\M} $line]} {
            puts $target $line
        }
    }
    close $source
    close $target
}
