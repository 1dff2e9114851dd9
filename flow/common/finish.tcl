# ---------------------------------------------------------------------
# finish.tcl    Final database, DEF, netlist and GDS of a level
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] gate.tcl]

set ::clock_tree_built 1
if {![info exists finish_from]} {
    set finish_from eco
}
load_stage $finish_from
set_propagated_clock [all_clocks]

check_placement
check_antennas -report_file $build_dir/final_antenna.rpt
stage_gate final

# The database and the DEF are written before any extraction, which
# drops the router's patches.
save_stage final

# =====================================================================
# GDS
# =====================================================================

set kit_gds {}
lappend kit_gds $kit_ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
foreach master $sram_masters {
    if {[[ord::get_db] findMaster $master] ne "NULL" && [llength [get_cells -quiet -filter "ref_name == $master" *]]} {
        lappend kit_gds $kit_ref/sg13g2_sram/gds/$master.gds
    }
}
set merge_command [list $::env(PYTHON_EXE) $project_root/flow/common/gds_merge.py \
    --def $build_dir/final.def \
    --tech $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt \
    --top $design --out $build_dir/final.gds]
foreach lef $lef_files {
    lappend merge_command --lef $lef
}
foreach block_name $hardened_blocks {
    lappend kit_gds $block_views/$block_name/final.gds
}
foreach gds $kit_gds {
    lappend merge_command --gds $gds
}
exec {*}$merge_command >@ stdout 2>@ stderr
