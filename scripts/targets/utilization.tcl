# ---------------------------------------------------------------------
# utilization.tcl    Row utilization at floorplan and end
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] views.tcl]

# =====================================================================
# Targets
# =====================================================================

# Each level must start within a point of the target. A miss that
# signoff/pending lists under utilization_LEVEL is reported as open.
set target_pct  62.0
set margin_pct  1.0

set floorplan_def [setting FLOORPLAN_DEF ""]
set final_def     [setting FINAL_DEF ""]

# =====================================================================
# Area
# =====================================================================

# Standard cells over the rows, which the floorplan leaves only where
# cells may stand (outside macros, halos, channels and the keep-out).
# Fill, decap and tap cells do not count.
proc utilization {def_file} {
    set block [load_block utilization $def_file]
    set dbu [$block getDbUnitsPerMicron]

    set row_area 0.0
    foreach row [$block getRows] {
        lassign [box_um [$row getBBox] $dbu] x0 y0 x1 y1
        set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set cell_area 0.0
    set cells 0
    set macros 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            if {![$inst isPlaced]} {
                verdict 0 "utilization: macro [$inst getName] is not placed in $def_file"
            }
            incr macros
            continue
        }
        set name [$master getName]
        if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} continue
        if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} continue
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        incr cells
    }
    if {$cells == 0 || $row_area <= 0.0} {
        verdict 0 "utilization: $def_file has $cells cells and [format %.0f $row_area] um2 of rows"
    }
    return [list [expr {100.0 * $cell_area / $row_area}] $cell_area $row_area $macros]
}

# =====================================================================
# Check
# =====================================================================

lassign [utilization $floorplan_def] start start_cells placeable macros
set figure [format "utilization %s: %.2f%% at the floorplan (%.0f of %.0f um2 of rows, %d macros)" \
    $level $start $start_cells $placeable $macros]
if {$final_def ne ""} {
    lassign [utilization $final_def] final
    append figure [format ", %.2f%% at the end (%s)" $final [file tail $final_def]]
}
set ok [expr {abs($start - $target_pct) <= $margin_pct}]
append figure [format "; %.1f%% +- %.1f" $target_pct $margin_pct]
if {!$ok} {
    set pending_file [setting PENDING_FILE $project_root/signoff/pending]
    require_file utilization $pending_file
    set handle [open $pending_file r]
    set keys [lmap line [split [read $handle] \n] {lindex [split [string trim $line]] 0}]
    close $handle
    if {"utilization_$level" in $keys} {
        set ok 1
        append figure "; missed, listed in signoff/pending as utilization_$level"
    }
}
verdict $ok $figure
