# ---------------------------------------------------------------------
# eco.tcl    Timing and limit repair on a level's routed database
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] gate.tcl]
source [file join [file dirname [info script]] timing_report.tcl]

set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_fill_* sg13g2_decap_*}
set_routing_layers -signal Metal2-$eco_top_layer -clock Metal2-$eco_top_layer
remove_fillers

# Margins and the price of area come from the level's own script
set setup_margin [setting ECO_SETUP_MARGIN $eco_setup_margin]
set hold_margin  [setting ECO_HOLD_MARGIN $eco_hold_margin]
if {$eco_area_per_period ne ""} {
    set_opt_config -area_per_period $eco_area_per_period
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_routed_timing \
    -setup_margin $setup_margin \
    -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $kit_platform/rcx_patterns.rules] \
    -design_args [list -slew_margin 20 -cap_margin 15] \
    -route_args [list -bottom_routing_layer Metal1 -top_routing_layer $eco_top_layer]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Fill goes back around the edits, and the routes must stay as clean as
# the route stage left them.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
detailed_route -check_only -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $eco_top_layer
check_antennas -report_file $build_dir/eco_antenna.rpt
route_reports_clean [list $build_dir/eco_drc.rpt $build_dir/eco_antenna.rpt]

extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build_dir/eco_extracted.spef
read_spef $build_dir/eco_extracted.spef
write_timing_figures $build_dir/eco_timing.rpt
stage_gate eco

save_stage eco
