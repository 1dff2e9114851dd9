# ---------------------------------------------------------------------
# clock_slew.tcl    Clock-path slew limit of the SDC, one corner
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] views.tcl]

set corner    [setting CORNER slow]
set clock_def [setting CLOCK_DEF ""]
set sdc_files [setting SDC_FILES [glob -nocomplain $project_root/constraints/$level.*.sdc]]
set spef_file [setting SPEF_FILE ""]

# =====================================================================
# Limits set in the constraints
# =====================================================================

# The check binds only where an SDC limits the clock path. Each mode's
# SDC is judged with its own limit.
set limited {}
foreach sdc_file $sdc_files {
    require_file clock_slew $sdc_file
    set handle [open $sdc_file r]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*set_max_transition\s+([0-9.eE+-]+)\s.*-clock_path} $line -> limit]} {
            lappend limited [list $sdc_file $limit]
        }
    }
    close $handle
}
if {[llength $sdc_files] == 0} {
    verdict 0 "clock_slew: no constraints for $level"
}
if {[llength $limited] == 0} {
    verdict 1 "clock_slew $level: no set_max_transition -clock_path in [join [lmap file $sdc_files {file tail $file}] {, }], so no clock-path slew limit applies"
}
if {[llength [lsort -unique [lmap entry $limited {lindex $entry 0}]]] > 1} {
    verdict 0 "clock_slew $level: clock-path limits in several modes; run the check once for each mode's SDC"
}
lassign [lindex $limited 0] sdc_file limit_ns
foreach entry $limited {
    set limit_ns [expr {min($limit_ns, [lindex $entry 1])}]
}

# =====================================================================
# Slew at every pin of the clock network
# =====================================================================

require_file clock_slew $clock_def
foreach lef $lef_files {
    require_file clock_slew $lef
    read_lef $lef
}
read_views $corner
read_def $clock_def
set ::clock_tree_built 1
read_sdc $sdc_file
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
    require_file clock_slew $spef_file
    read_spef $spef_file
    set parasitics [file tail $spef_file]
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set pins 0
set over {}
set worst 0.0
set worst_pin none
foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]] == 0} continue
    incr pins
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit_ns} {
        lappend over [get_full_name $pin]
    }
}
if {$pins == 0} {
    verdict 0 "clock_slew $level: no clock pins found in $clock_def"
}
verdict [expr {[llength $over] == 0}] [format "clock_slew %s %s: worst %.3f ns at %s over %d clock pins, at most %.3f ns (%s, %s), %d over %s" \
    $level $corner $worst $worst_pin $pins $limit_ns [file tail $sdc_file] $parasitics [llength $over] [lrange $over 0 4]]
