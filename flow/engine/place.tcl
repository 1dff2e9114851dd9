# ---------------------------------------------------------------------
# place.tcl    Engine placement, scan stitching and timing repair
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common gate.tcl]

load_stage pdn

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# First placement, for the chain order
set density [setting PLACE_DENSITY 0.70]
global_placement -density $density

# Four chains in bands across the engine, each leaving and returning west
set block [ord::get_db_block]
set report [open $build_dir/scan_chains.rpt w]
set index 0
foreach band [split_by_y [scan_flops $block] 4] {
    stitch_chain $block $index [serpentine $band 20] $report
    incr index
}
close $report

# Timing-driven placement with the chains in
global_placement -incremental -timing_driven -density $density
estimate_parasitics -placement

# Design repair, with the scan enable tree
scan_enable_root
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1
detailed_placement
check_placement

# Supply pins of the cells added since the grid, such as chain end buffers
global_connect

# Reports
estimate_parasitics -placement
set timing [open $build_dir/place_timing.rpt w]
puts $timing "worst setup slack [format %.3f [sta::worst_slack -max]] ns"
puts $timing "total negative slack [format %.3f [sta::total_negative_slack -max]] ns"
close $timing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end >> $build_dir/place_timing.rpt
report_checks -path_delay max -fields {slew cap input_pins} -digits 3 >> $build_dir/place_timing.rpt
report_design_area

# Constraints, legality, supplies and slack
stage_gate place

save_stage place
