# ---------------------------------------------------------------------
# cts.tcl    Engine clock tree, timing repair and legal placement
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common gate.tcl]
source [file join [file dirname [info script]] .. common timing_report.tcl]

load_stage place

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_max_fanout 8 [current_design]

# =====================================================================
# Port buffers
# =====================================================================

# Every engine port is registered next to its pin, so most ports meet a
# flop directly. A buffer on each port keeps the flop's pin off the top's
# wire. The inputs under case analysis (scan_en, test_mode) are left out,
# and scan_en has its own tree from placement.
buffer_ports -inputs -outputs
detailed_placement

# =====================================================================
# Clock tree
# =====================================================================

# The kit's Liberty allows a fanout of 8 on every pin, clock pins too, so
# no leaf cluster may be larger. The 16 thread clock gates stay as they
# are and the tree is balanced through them. CTS_OPTIONS carries the
# tool's own bound on skew, which the tool include sets.
set cluster_size     [setting CTS_CLUSTER_SIZE 8]
set cluster_diameter [setting CTS_CLUSTER_DIAMETER 100]
estimate_parasitics -placement
clock_tree_synthesis \
    -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    {*}[setting CTS_OPTIONS ""]
set_propagated_clock [all_clocks]
detailed_placement

# The port budgets count from the mean clock arrival at the registers, so
# the budget is read again once there is a tree to measure.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_timing_figures $build_dir/cts_tree.rpt

# =====================================================================
# Timing repair
# =====================================================================

# Scan shift paths get their hold repaired here as well, so scan_en and
# test_mode are left free while repair runs. Hold into the SRAMs needs
# 0.1 ns in hand at the fast corner.
set setup_margin [setting SETUP_MARGIN 0.05]
set hold_margin  [setting HOLD_MARGIN 0.10]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement

global_connect

# =====================================================================
# Reports
# =====================================================================

estimate_parasitics -placement
write_timing_figures $build_dir/cts_timing.rpt
report_design_area
report_row_utilization $build_dir/cts_utilization.rpt

stage_gate cts

save_stage cts
