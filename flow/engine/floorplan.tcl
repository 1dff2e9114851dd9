# ---------------------------------------------------------------------
# floorplan.tcl    Engine outline from the synthesized area
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]

read_verilog $netlist_file
link_design $design
read_sdc $sdc_file
set_kit_rc

# Synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}

# Macro rows with their halos, flush with the core corners
set core_width [expr {$die_width - 2 * $core_margin_x}]
set blocked_area 0.0
foreach row $macro_rows {
    lassign $row master_name edge orientation
    set master [[ord::get_db] findMaster $master_name]
    set count [llength [lsearch -all -inline -exact \
        [lmap inst [$block getInsts] {[$inst getMaster] getName}] $master_name]]
    set width  [expr {[$master getWidth]  / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set row_width [expr {$count * $width + ($count - 1) * $macro_gap + $macro_halo}]
    set row_depth [expr {$height + $macro_halo}]
    set blocked_area [expr {$blocked_area + $row_width * $row_depth}]
}

# The frozen outline, and the rows that the target utilization would ask
set core_area [expr {$cell_area / $target_utilization + $blocked_area}]
set target_rows [expr {round($core_area / $core_width / $row_height)}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height - $blocked_area)}]
puts [format "outline: cells %.0f um2, blocked %.0f um2, die %.2f x %.2f um, utilization %.2f%%, %d rows at the target" \
    $cell_area $blocked_area $die_width $die_height $utilization $target_rows]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]] \
    -site CoreSite

# Routing tracks on the cell grid
make_tracks Metal1    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal2    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal3    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal4    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal5    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Outline record
set record [open $build_dir/floorplan.rpt w]
puts $record [format "cell_area_um2        %.1f" $cell_area]
puts $record [format "blocked_area_um2     %.1f" $blocked_area]
puts $record [format "die_um               %.2f %.2f" $die_width $die_height]
puts $record [format "utilization_pct      %.2f" $utilization]
close $record

save_stage floorplan
