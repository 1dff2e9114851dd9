# ---------------------------------------------------------------------
# route.tcl    Engine global and detailed routing with antenna repair
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common gate.tcl]
source [file join [file dirname [info script]] .. common global_route.tcl]
source [file join [file dirname [info script]] .. common timing_report.tcl]

set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_fill_* sg13g2_decap_*}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# =====================================================================
# Global route
# =====================================================================

set_routing_adjustments Metal5
run_global_route route_global

# Repair on the global routes, which price hold into the SRAMs closer
# than the placement did. The margins are those of the clock tree stage.
set setup_margin [setting SETUP_MARGIN 0.05]
set hold_margin  [setting HOLD_MARGIN 0.10]
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
write_timing_figures $build_dir/route_global_timing.rpt

# =====================================================================
# Antennas
# =====================================================================

# A margin of 30% below the kit's ratios leaves room for the detours of
# detailed routing.
set antenna_margin [setting ANTENNA_MARGIN 30]
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_placement
check_antennas -report_file $build_dir/route_global_antenna.rpt

# =====================================================================
# Detailed route
# =====================================================================

detailed_route \
    -output_drc $build_dir/route_drc.rpt \
    -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 \
    -verbose 1

# Plain fill only: the decap cells break the kit's Metal1 spacing rule.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

check_antennas -report_file $build_dir/route_antenna.rpt
route_reports_clean [list $build_dir/route_drc.rpt $build_dir/route_antenna.rpt]

# =====================================================================
# Reports
# =====================================================================

estimate_parasitics -global_routing
report_design_area
report_row_utilization $build_dir/route_utilization.rpt

stage_gate route

save_stage route
