# ---------------------------------------------------------------------
# utilization.tcl    Placeable-area utilization at floorplan and end
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] views.tcl]

# =====================================================================
# Targets
# =====================================================================

# Each level must start within a point of the target. A miss that
# signoff/pending lists under utilization_LEVEL is reported as open.
set target_pct  62.0
set margin_pct  1.0

# The DEF keeps no halos, so the floorplan's 10 um is put round every
# macro and partition here.
set halo_um     [setting MACRO_HALO_UM 10.0]

set floorplan_def [setting FLOORPLAN_DEF ""]
set final_def     [setting FINAL_DEF ""]

# =====================================================================
# Area
# =====================================================================

# Area of a union of boxes, by slabs between the distinct x edges
proc union_area {boxes} {
    set edges [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
    set area 0.0
    foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
        set spans [lsort -real -index 0 [lmap box $boxes {
            if {[lindex $box 0] > $west || [lindex $box 2] < $east} continue
            list [lindex $box 1] [lindex $box 3]
        }]]
        set covered 0.0
        set top -1e30
        foreach span $spans {
            lassign $span low high
            set low [expr {max($low, $top)}]
            if {$high > $low} {
                set covered [expr {$covered + $high - $low}]
                set top $high
            }
        }
        set area [expr {$area + $covered * ($east - $west)}]
    }
    return $area
}

proc clip {box core} {
    lassign $box x0 y0 x1 y1
    lassign $core cx0 cy0 cx1 cy1
    set clipped [list [expr {max($x0, $cx0)}] [expr {max($y0, $cy0)}] [expr {min($x1, $cx1)}] [expr {min($y1, $cy1)}]]
    if {[lindex $clipped 0] >= [lindex $clipped 2] || [lindex $clipped 1] >= [lindex $clipped 3]} {
        return {}
    }
    return [list $clipped]
}

# Standard cells over the core less macros, their halos and the hard
# placement blockages. Fill, decap and tap cells do not count.
proc utilization {def_file} {
    set block [load_block utilization $def_file]
    set dbu [$block getDbUnitsPerMicron]
    set core [box_um [$block getCoreArea] $dbu]
    lassign $core cx0 cy0 cx1 cy1
    set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]

    set blocked {}
    set cell_area 0.0
    set cells 0
    set macros 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            if {![$inst isPlaced]} {
                verdict 0 "utilization: macro [$inst getName] is not placed in $def_file"
            }
            lassign [box_um [$inst getBBox] $dbu] x0 y0 x1 y1
            set halo $::halo_um
            lappend blocked {*}[clip [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]] $core]
            incr macros
            continue
        }
        set name [$master getName]
        if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} continue
        if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} continue
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        incr cells
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend blocked {*}[clip [box_um [$blockage getBBox] $dbu] $core]
        }
    }
    set placeable [expr {$core_area - [union_area $blocked]}]
    if {$cells == 0 || $placeable <= 0.0} {
        verdict 0 "utilization: $def_file has $cells cells and [format %.0f $placeable] um2 placeable"
    }
    return [list [expr {100.0 * $cell_area / $placeable}] $cell_area $placeable $macros]
}

# =====================================================================
# Check
# =====================================================================

lassign [utilization $floorplan_def] start start_cells placeable macros
set figure [format "utilization %s: %.2f%% at the floorplan (%.0f of %.0f um2 placeable, %d macros, %.0f um halo)" \
    $level $start $start_cells $placeable $macros $halo_um]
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
