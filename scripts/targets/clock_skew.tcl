# ---------------------------------------------------------------------
# clock_skew.tcl    Flop clock skew and insertion delay, one corner
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] views.tcl]

set skew_limit_ns 0.7
set corner        [setting CORNER slow]
set clock_def     [setting CLOCK_DEF ""]
set sdc_file      [setting SDC_FILE $project_root/constraints/$level.func.sdc]
set spef_file     [setting SPEF_FILE ""]
set record_file   [setting CLOCK_RECORD ""]
set engine_record [setting ENGINE_CLOCK_RECORD ""]

# =====================================================================
# Design
# =====================================================================

require_file clock_skew $clock_def
require_file clock_skew $sdc_file
foreach lef $lef_files {
    require_file clock_skew $lef
    read_lef $lef
}
read_views $corner
read_def $clock_def

# The port budgets count from the mean arrival, which needs the tree.
set ::clock_tree_built 1
read_sdc $sdc_file
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
    require_file clock_skew $spef_file
    read_spef $spef_file
    set parasitics [file tail $spef_file]
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# A level without a tree drives its flops from the clock port's net.
set clock_port [[ord::get_db_block] findBTerm clk]
if {$clock_port eq "NULL"} {
    verdict 0 "clock_skew: $clock_def has no clk port"
}
set root_loads [llength [[$clock_port getNet] getITerms]]
if {$root_loads > 32} {
    verdict 0 "clock_skew: the clock port drives $root_loads pins, so $clock_def holds no clock tree"
}

# =====================================================================
# Arrivals at the flops
# =====================================================================

# Each flop's arrival is taken midway between its early and late arrival,
# so the 5% derate does not count as skew. SRAMs and clock gates are not
# flops.
# Spare flops have their clock pins tied, so they are counted apart.
set arrivals {}
set spare_flops 0
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell_name [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {![string match sg13g2_* $cell_name] || [string match *lgcp* $cell_name]} continue
    if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
        incr spare_flops
        continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]
        || abs($late) > 1e6 || abs($early) > 1e6} {
        verdict 0 "clock_skew: no clock arrives at [get_full_name $pin]"
    }
    lappend arrivals [list [get_full_name $pin] [expr {($late + $early) / 2.0}]]
}
if {[llength $arrivals] == 0} {
    verdict 0 "clock_skew: no flops in $clock_def"
}
set sum 0.0
foreach arrival $arrivals {
    set sum [expr {$sum + [lindex $arrival 1]}]
}
set mean [expr {$sum / [llength $arrivals]}]
set flops [llength $arrivals]

# At the top, each engine's flops arrive at its clock pin plus the
# engine's own spread, from the engine's record at the same corner.
set engines 0
if {$level eq "esp_cluster"} {
    require_file clock_skew $engine_record
    set handle [open $engine_record r]
    set engine_figures [dict create]
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] == 2} {
            dict set engine_figures {*}$line
        }
    }
    close $handle
    foreach key {corner flop_latency_min flop_latency_max} {
        if {![dict exists $engine_figures $key]} {
            verdict 0 "clock_skew: $engine_record has no $key"
        }
    }
    if {[dict get $engine_figures corner] ne $corner} {
        verdict 0 "clock_skew: $engine_record is for corner [dict get $engine_figures corner], not $corner"
    }
    foreach inst [get_cells -filter "ref_name == esp_engine"] {
        set pin [get_pins [get_full_name $inst]/clk]
        set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
        lappend arrivals [list "[get_full_name $inst] earliest flop" [expr {$arrival + [dict get $engine_figures flop_latency_min]}]]
        lappend arrivals [list "[get_full_name $inst] latest flop" [expr {$arrival + [dict get $engine_figures flop_latency_max]}]]
        incr engines
    }
    if {$engines == 0} {
        verdict 0 "clock_skew: no engine instances in $clock_def"
    }
}

# =====================================================================
# Result
# =====================================================================

set arrivals [lsort -real -index 1 $arrivals]
lassign [lindex $arrivals 0] earliest_pin earliest
lassign [lindex $arrivals end] latest_pin latest
set skew [expr {$latest - $earliest}]

if {$record_file ne ""} {
    set handle [open $record_file w]
    puts $handle "corner $corner"
    puts $handle [format "flop_latency_min %.4f" $earliest]
    puts $handle [format "flop_latency_max %.4f" $latest]
    puts $handle [format "insertion_delay %.4f" $mean]
    close $handle
}

set figure [format "clock_skew %s %s: %.3f ns over %d flops%s, at most %.1f ns; insertion delay %.3f ns mean at the level's flops, %.3f to %.3f ns over all (%s)" \
    $level $corner $skew $flops [expr {$engines ? " and the flops of $engines engines" : ""}] $skew_limit_ns \
    $mean $earliest $latest $parasitics]
append figure ", earliest $earliest_pin, latest $latest_pin"
if {$spare_flops > 0} {
    append figure ", $spare_flops spare flops with tied clocks left out"
}
verdict [expr {$skew <= $skew_limit_ns}] $figure
