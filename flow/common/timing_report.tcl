# ---------------------------------------------------------------------
# timing_report.tcl    Slack, skew and insertion delay of a stage
# ---------------------------------------------------------------------

# Earliest and latest clock arrival at the flip-flops, each taken midway
# between its early and late arrival. SRAMs and clock gates are no flops,
# so they are left out, as the skew target counts flops alone.
proc flop_clock_spread {} {
    set earliest 1e9
    set latest -1e9
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set cell [get_property [get_property $pin instance] liberty_cell]
        if {[get_property $cell is_macro] || [string match *lgcp* [get_name $cell]]} continue
        # A spare flop's clock pin is tied, so no clock arrives there
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
            continue
        }
        set arrival [expr {($late + $early) / 2.0}]
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
    }
    return [list $earliest $latest]
}

# One line a figure, so that the run record can quote the file as it is.
# Insertion delay and flop skew are written once the tree is built.
proc write_timing_figures {file_name} {
    set report [open $file_name w]
    puts $report [format "%-24s %s" corners [lmap view [sta::corners] {$view name}]]
    puts $report [format "%-24s %.3f ns" setup_wns [sta::worst_slack -max]]
    puts $report [format "%-24s %.3f ns" setup_tns [sta::total_negative_slack -max]]
    puts $report [format "%-24s %.3f ns" hold_wns [sta::worst_slack -min]]
    puts $report [format "%-24s %.3f ns" hold_tns [sta::total_negative_slack -min]]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach view_corner [lmap view [sta::corners] {$view name}] {
            puts $report [format "%-24s %.3f ns" insertion_delay_$view_corner [mean_clock_arrival clk $view_corner]]
        }
        # Early and late arrivals of several corners would mix here.
        if {[llength [sta::corners]] == 1} {
            lassign [flop_clock_spread] earliest latest
            puts $report [format "%-24s %.3f ns" flop_latency_min $earliest]
            puts $report [format "%-24s %.3f ns" flop_latency_max $latest]
            puts $report [format "%-24s %.3f ns" flop_skew [expr {$latest - $earliest}]]
        }
    }
    close $report

    with_output_to_variable skew_text { report_clock_skew -setup -digits 3 }
    with_output_to_variable hold_skew_text { report_clock_skew -hold -digits 3 }
    set report [open $file_name a]
    puts $report "\n$skew_text\n$hold_skew_text"
    close $report
    report_checks -path_delay max -group_path_count 5 -format end >> $file_name
    report_checks -path_delay min -group_path_count 5 -format end >> $file_name
    report_checks -path_delay max -fields {slew cap} -digits 3 >> $file_name
    report_checks -path_delay min -fields {slew cap} -digits 3 >> $file_name
    set handle [open $file_name r]
    puts [read $handle]
    close $handle
}
