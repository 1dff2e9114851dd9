# ---------------------------------------------------------------------
# compare_sdc.tcl    Routed timing under project and hand-off SDC
# ---------------------------------------------------------------------

# Settings from the environment
proc fail {message} {
    puts "compare_sdc: $message"
    puts FAIL
    exit 1
}

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

set level_flow  [required LEVEL_FLOW]
set mode        [required MODE]
set project_sdc [required PROJECT_SDC]
set handoff_sdc [required HANDOFF_SDC]
set port_groups [required PORT_GROUPS]
set report_file [required REPORT_FILE]
set tolerance   0.001

foreach path [list $project_sdc $handoff_sdc] {
    if {![file exists $path] || [file size $path] == 0} {
        fail "no file $path"
    }
}

# The comparison is made at the slow and fast corners together.
set ::env(CORNERS) "slow fast"
set flow_dir [file join [file dirname [info script]] .. .. flow]
source [file join $flow_dir $level_flow plan.tcl]
source [file join $flow_dir common setup.tcl]

# Routed level with its parasitics
read_db $build_dir/final.odb
foreach view_corner $corners {
    read_spef -corner $view_corner $build_dir/final_$view_corner.spef
}
set_kit_rc
set ::clock_tree_built 1

# =====================================================================
# Figures of one set of constraints
# =====================================================================

proc port_slack {pattern side} {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} {
        fail "port group $pattern matches no port"
    }
    set worst none
    foreach port $ports {
        set slack [get_property $port slack_$side]
        if {$slack eq "" || [string equal -nocase $slack inf]} continue
        if {![string is double -strict $slack]} {
            fail "unparsed slack '$slack' at [get_full_name $port]"
        }
        if {abs($slack) > 1e6} continue
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc timing_figures {} {
    set figures {}
    foreach {check side} {setup max hold min} {
        dict set figures "${check}_wns" [sta::worst_slack -$side]
        dict set figures "${check}_tns" [sta::total_negative_slack -$side]
        foreach pattern $::port_groups {
            dict set figures "$pattern $check" [port_slack $pattern $side]
        }
    }
    return $figures
}

# Project constraints
read_sdc $project_sdc
set project_figures [timing_figures]

# The first mode change of a session drops every constraint and keeps the
# scenes with their libraries and parasitics, so the hand-off file is read
# onto a session that holds nothing of the project's file.
set_mode handoff
if {[llength [all_clocks]]} {
    fail "constraints of $project_sdc survive the mode change"
}

# Hand-off constraints
read_sdc $handoff_sdc
set handoff_figures [timing_figures]

# =====================================================================
# Comparison
# =====================================================================

# Report, one line a figure
set ok 1
set report [open $report_file w]
puts $report "level                [file tail $build_dir]"
puts $report "mode                 $mode"
puts $report "project_sdc          $project_sdc"
puts $report "handoff_sdc          $handoff_sdc"
puts $report "corners              $corners"
puts $report "tolerance            [format %.3f $tolerance] ns"
puts $report ""
puts $report [format "%-6s%-16s %12s %12s %12s" "" figure project handoff difference]
dict for {name project_value} $project_figures {
    set handoff_value [dict get $handoff_figures $name]
    if {$project_value eq "none" || $handoff_value eq "none"} {
        set same [expr {$project_value eq $handoff_value}]
        set difference -
    } else {
        set difference [format %.4f [expr {$handoff_value - $project_value}]]
        set same [expr {abs($difference) <= $tolerance}]
        set project_value [format %.4f $project_value]
        set handoff_value [format %.4f $handoff_value]
    }
    set verdict [expr {$same ? "PASS" : "FAIL"}]
    set line [format "%-6s%-16s %12s %12s %12s" "$verdict " $name $project_value $handoff_value $difference]
    puts $report $line
    puts $line
    if {!$same} {
        set ok 0
    }
}
close $report

# Verdict
puts [format "compare_sdc %s %s: %s" [file tail $build_dir] $mode [expr {$ok ? "equal within 1 ps" : "differs"}]]
puts [expr {$ok ? "PASS" : "FAIL"}]
exit [expr {!$ok}]
