# ---------------------------------------------------------------------
# cts.tcl    Cluster clock tree, edge diodes and repair
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common gate.tcl]
source [file join [file dirname [info script]] .. common timing_report.tcl]

load_stage place

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_max_fanout 8 [current_design]

# =====================================================================
# Port buffers
# =====================================================================

buffer_ports -inputs -outputs
detailed_placement

# =====================================================================
# Clock tree
# =====================================================================

# The engine views carry the engine's own insertion delay as their clock
# tree path, so the tree reaches the engine clock pins that much earlier
# than the top's flops and SRAMs.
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

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_timing_figures $build_dir/cts_tree.rpt

# =====================================================================
# Edge diodes
# =====================================================================

# The engine abstract has no antenna figures, so a long top wire into an
# engine input, or from an engine output into a gate, can break the
# antenna rule in the merged GDS while the router's check passes. Each
# such pin gets a diode beside it. So does the port buffer of every input,
# whose wire crosses an SRAM column on Metal5 (run C10).
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_pins {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk" || $net eq "NULL" ||
        [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend diode_pins $load
        }
    }
}
# An engine pin with a buffer beside it needs none: its net is that
# buffer's short wire, and a diode there was legalized up to 200 um away
# in the full band beside the engine column, which put up to 73 fF on
# the pin.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "esp_engine"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
        if {[$iterm isInputSignal]} {
            lappend diode_pins $iterm
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lappend diode_pins $load
                }
            }
        }
    }
}
set count 0
foreach iterm $diode_pins {
    set net [$iterm getNet]
    if {[$net getName] eq [[[$block findBTerm clk] getNet] getName]} continue
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master "edge_diode_$count"]
    $diode setLocation [$box xCenter] [$box yCenter]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr count
}
puts "cts: $count edge diodes"
set_dont_touch [get_cells edge_diode_*]
global_connect
detailed_placement

# =====================================================================
# Timing repair
# =====================================================================

# Scan shift paths get their hold repaired here as well, so scan_en and
# test_mode are left free while repair runs. Hold into the SRAMs needs
# 0.1 ns in hand at the fast corner. The engine outputs allow 300 fF, and
# extraction read up to 314 fF on long top wires that the estimates had
# kept under it (run C11), so design repair keeps 15% of each load limit.
# Sign-off reads the slow corner with the extraction rules' capacitance
# times 1.12, which put the top 0.33 ns behind this flow's timing (run
# signoff-06), so setup repair aims that far past zero.
set setup_margin [setting SETUP_MARGIN 0.35]
set hold_margin  [setting HOLD_MARGIN 0.10]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -cap_margin [setting CAP_MARGIN 15]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# Hold buffers into the data pins of the SA table's SRAMs left a path 0.09
# ns short of setup (with buffers beside the engine pins), so setup is
# repaired once more after them.
repair_timing -setup -setup_margin $setup_margin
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
