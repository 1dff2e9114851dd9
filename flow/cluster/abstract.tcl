# ---------------------------------------------------------------------
# abstract.tcl    Cluster LEF abstract and Liberty view
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common view_sdc.tcl]

read_db $build_dir/final.odb

# Constraints of the view
set handoff_dir [setting HANDOFF_DIR $project_root/build/handoff/$design]
set view_sdc [setting VIEW_SDC $handoff_dir/$design.view_$corner.sdc]
file mkdir $handoff_dir [file dirname $view_sdc]
write_view_sdc $sdc_file $view_sdc
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_kit_rc

# The sign-off extraction of this corner: maximum RC for slow, minimum RC
# for fast, nominal for typical
set view_spef [setting VIEW_SPEF ""]
if {$view_spef eq "" || ![file exists $view_spef]} {
    error "abstract: no parasitics for the $corner view ($view_spef)"
}
read_spef $view_spef

# Timing model of this corner
write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib

# =====================================================================
# LEF abstract, once
# =====================================================================

# The keep-out's routing obstructions are taken off this session's copy of
# the database before the abstract is written. The abstract then leaves
# the keep-out open below TopMetal2, where the chip places the fuse bank
# and brings its programming supply, instead of closing it on every layer.
if {$corner eq "slow"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set keepout_x [expr {[$die xMax] - [ord::microns_to_dbu $keepout_width]}]
    set keepout_y [expr {[$die yMax] - [ord::microns_to_dbu $keepout_height]}]
    set removed 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] >= $keepout_x && [$box yMin] >= $keepout_y} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
    if {$removed == 0} {
        error "abstract: no obstruction in the keep-out"
    }
    puts "abstract: $removed keep-out obstructions left out of the abstract"
    write_abstract_lef $handoff_dir/$design.lef
}
