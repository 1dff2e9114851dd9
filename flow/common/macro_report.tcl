# ---------------------------------------------------------------------
# macro_report.tcl    Placed macros and the edge their pins face
# ---------------------------------------------------------------------

# The facing edge is the side of the macro box nearest to the centre of
# its signal pins, taken from the placed shapes.
proc pin_edge {inst} {
    set box [$inst getBBox]
    set x_sum 0.0
    set y_sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        foreach shape [$iterm getGeometries] {
            set pin_box [lindex $shape 1]
            set x_sum [expr {$x_sum + [$pin_box xCenter]}]
            set y_sum [expr {$y_sum + [$pin_box yCenter]}]
            incr count
        }
    }
    set x [expr {$x_sum / $count}]
    set y [expr {$y_sum / $count}]
    set distances [dict create \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
        west  [expr {$x - [$box xMin]}] east  [expr {[$box xMax] - $x}]]
    return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

proc report_macros {file_name} {
    set report [open $file_name w]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
            [lmap inst [[ord::get_db_block] getInsts] {
                if {![[$inst getMaster] isBlock]} continue
                set inst
            }]] {
        set box [$inst getBBox]
        puts $report [format "%-44s %-34s %9.2f %9.2f %9.2f %9.2f  %-4s %s" \
            [$inst getName] [[$inst getMaster] getName] \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] \
            [$inst getOrient] [expr {[string match RM_* [[$inst getMaster] getName]] ? [pin_edge $inst] : "-"}]]
    }
    close $report
}
