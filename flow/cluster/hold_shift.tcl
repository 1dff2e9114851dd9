# ---------------------------------------------------------------------
# hold_shift.tcl    Cluster hold repair under the shift constraints
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common timing_report.tcl]

# In shift mode test_mode bypasses the reset synchronizer and rst_n is a
# tester input, so rst_n meets the synchronizer's clears with a removal
# check that function mode, where the crossing covers it, does not time.
# The session reads the shift constraints (SDC_FILE) and repairs hold only.
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

estimate_parasitics -placement
repair_timing -hold -hold_margin [setting HOLD_MARGIN 0.10]
detailed_placement

# The buffers between rst_n and its first flops stay as they are from
# here on: under the function constraints alone the later repairs saw them
# as waste and took them out, the port buffer too (run C13).
set block [ord::get_db_block]
set nets [list [[$block findBTerm rst_n] getNet]]
set kept 0
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || !([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} continue
        $inst setDoNotTouch 1
        incr kept
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}
puts "hold_shift: $kept buffers kept behind rst_n"
if {$kept == 0} {
    error "hold_shift: no buffer behind rst_n"
}
check_placement
global_connect

estimate_parasitics -placement
write_timing_figures $build_dir/hold_shift_timing.rpt

save_stage hold_shift
