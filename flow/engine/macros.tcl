# ---------------------------------------------------------------------
# macros.tcl    Engine SRAM rows and row cuts
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common macro_report.tcl]

load_stage floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_low   [ord::dbu_to_microns [$core yMin]]
set core_high  [ord::dbu_to_microns [$core yMax]]
set core_west  [ord::dbu_to_microns [$core xMin]]

# Each row starts at the west edge of the core. The header buffer row hangs
# from the north edge with its pins down, and the SA cache row stands on the
# south edge, mirrored so that its pins face up.
foreach row $macro_rows {
    lassign $row master_name edge orientation
    set master [[ord::get_db] findMaster $master_name]
    set width  [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set instances [lsort [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        $inst getName
    }]]
    set y [expr {$edge eq "north" ? $core_high - $height : $core_low}]
    set x $core_west
    foreach name $instances {
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        [$block findInst $name] setPlacementStatus FIRM
        puts [format "macro %-44s %-34s x %8.2f y %8.2f %s" $name $master_name $x $y $orientation]
        set x [expr {$x + $width + $macro_gap}]
    }
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
report_macros $build_dir/macros_placed.rpt
report_row_utilization $build_dir/macros.rpt

save_stage macros
