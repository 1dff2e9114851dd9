# ---------------------------------------------------------------------
# flat_timing.tcl    Flat timing across the cluster and its engines
# ---------------------------------------------------------------------

# Settings from the environment
proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "flat_timing: $name is not set"
        puts FAIL
        exit 1
    }
    return $::env($name)
}
set corner          [required CORNER]
set mode            [required MODE]
set cluster_netlist [required CLUSTER_NETLIST]
set engine_netlist  [required ENGINE_NETLIST]
set cluster_spef    [required CLUSTER_SPEF]
set engine_spef     [required ENGINE_SPEF]
set cluster_sdc     [required CLUSTER_SDC]
set engine_sdc      [required ENGINE_SDC]
set pending_file    [required PENDING_FILE]
set report_file     [required REPORT_FILE]
set kit_ref         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set cell_corners {slow slow_1p08V_125C  typ typ_1p20V_25C  fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C  typ typ_1p20V_25C  fast fast_1p32V_m55C}
set sram_masters {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}

proc fail {message} {
    puts "flat_timing: $message"
    puts FAIL
    exit 1
}

foreach path [list $cluster_netlist $engine_netlist $cluster_spef $engine_spef $cluster_sdc $engine_sdc $pending_file] {
    if {![file exists $path]} {
        fail "no file $path"
    }
}

# =====================================================================
# Parasitics at the RC corners
# =====================================================================

# Setup is timed with maximum RC at the slow corner, hold with minimum RC
# at the fast corner. The sign-off extraction writes each corner's file
# under parasitics/ with the corner's capacitance scale in its C_UNIT
# line, so each level must give that corner's file, and its scale must
# lie above (slow) or below (fast) that of the typical file beside it.
# The layout's own extraction has one scale at every corner.
set rc_files {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef}
set rc_names {slow maximum fast minimum}
if {![dict exists $rc_files $corner]} {
    fail "no RC corner for corner $corner"
}

proc spef_header {spef_file} {
    set header {}
    set handle [open $spef_file r]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\*(NAME_MAP|PORTS|D_NET)} $line]} break
        if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> name]} {
            dict set header design $name
        } elseif {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            set units {PF 1.0 FF 1e-3 NF 1e3}
            if {[string is double -strict $value] && [dict exists $units [string toupper $unit]]} {
                dict set header scale [expr {$value * [dict get $units [string toupper $unit]]}]
            }
        }
    }
    close $handle
    return $header
}

proc check_rc_corner {design spef_file} {
    set expected [dict get $::rc_files $::corner]
    set rc [dict get $::rc_names $::corner]
    set folder [file dirname $spef_file]
    set typical [file join $folder typ_1p20V_25C.spef]
    if {[file tail $spef_file] ne $expected || [file tail $folder] ne "parasitics" || ![file exists $typical]} {
        fail "$design parasitics $spef_file are not the sign-off extraction with $rc RC (parasitics/$expected)"
    }
    set header [spef_header $spef_file]
    set typical_header [spef_header $typical]
    if {![dict exists $header design] || [dict get $header design] ne $design} {
        fail "$spef_file is not an extraction of $design"
    }
    if {![dict exists $header scale] || ![dict exists $typical_header scale]} {
        fail "no capacitance unit in $spef_file or $typical"
    }
    set ratio [expr {[dict get $header scale] / [dict get $typical_header scale]}]
    if {($::corner eq "slow" && $ratio < 1.05) || ($::corner eq "fast" && $ratio > 0.95)} {
        fail [format "%s parasitics %s scale capacitance by %.3f of typical, which is not %s RC" \
            $design $spef_file $ratio $rc]
    }
    puts [format "flat_timing: %s parasitics with %s RC, capacitance %.3f of typical" $design $rc $ratio]
}
check_rc_corner esp_cluster $cluster_spef
check_rc_corner esp_engine $engine_spef

# =====================================================================
# Engine port budgets
# =====================================================================

# The budget is read from the engine's own constraints in a separate
# interpreter, where every command that the budget uses is recorded and
# any other command stops the check.
set budget_interp [interp create]
interp eval $budget_interp {
    set budgets {}
    proc get_ports {patterns} { return [list ports $patterns] }
    proc get_clocks {args} { return clock }
    proc all_inputs {} { return [list ports *] }
    proc all_outputs {} { return [list ports *] }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    # The project's own files are read; the sign-off helper's commands
    # are stubbed above.
    proc source {file_name} {
        if {[file pathtype $file_name] ne "relative"} return
        set handle [open $file_name r]
        set text [read $handle]
        close $handle
        uplevel #0 $text
    }
    foreach name {create_clock set_clock_uncertainty set_timing_derate set_case_analysis
                  set_max_transition set_max_capacitance
                  set_max_fanout set_false_path set_clock_transition} {
        proc $name {args} {}
    }
    set driving_cell ""
    proc set_driving_cell {args} {
        set index [lsearch -exact $args -lib_cell]
        if {$index < 0 || [lindex $args end] ne [list ports *]} {
            error "unparsed budget line: set_driving_cell $args"
        }
        set ::driving_cell [lindex $args [expr {$index + 1}]]
    }
    proc set_load {args} {
        if {[llength $args] != 2 || ![string is double -strict [lindex $args 0]]} {
            error "unparsed budget line: set_load $args"
        }
        record load $args
    }
    proc record {kind arguments} {
        set limit ""
        for {set index 0} {$index < [llength $arguments]} {incr index} {
            set word [lindex $arguments $index]
            if {$word in {-max -min}} {
                set limit [string range $word 1 end]
            } elseif {[string is double -strict $word]} {
                set value $word
            }
        }
        set target [lindex $arguments end]
        if {[lindex $target 0] ne "ports" || ![info exists value]} {
            error "unparsed budget line: $kind $arguments"
        }
        foreach pattern [lindex $target 1] {
            foreach side [expr {$limit eq "" ? {max min} : [list $limit]}] {
                lappend ::budgets [list $kind $side $pattern $value]
            }
        }
    }
    proc set_input_delay {args} { record input $args }
    proc set_output_delay {args} { record output $args }
    proc unknown {args} { error "unparsed budget line: $args" }
}
set handle [open $engine_sdc r]
set budget_text [read $handle]
close $handle
if {[catch {interp eval $budget_interp $budget_text} message]} {
    fail "engine budget: $message"
}
set budgets [interp eval $budget_interp {set budgets}]
set budget_driver [interp eval $budget_interp {set driving_cell}]
interp delete $budget_interp
if {$budget_driver eq ""} {
    fail "engine budget: no driving cell"
}

proc port_budget {port_name side {budget_kind {input output}}} {
    set found ""
    foreach entry $::budgets {
        lassign $entry kind entry_side pattern value
        if {$kind in $budget_kind && $entry_side eq $side && [string match $pattern $port_name]} {
            set found $value
        }
    }
    return $found
}

# =====================================================================
# Engine alone: its input edges under its own constraints
# =====================================================================

read_liberty $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach master $sram_masters {
    read_liberty $kit_ref/sg13g2_sram/lib/${master}_[dict get $sram_corners $corner].lib
}

# Leaf input pins on a net, which are the loads of an engine pin inside it
proc leaf_loads {net} {
    if {$net eq ""} {
        return {}
    }
    lmap pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
        set pin
    }
}

# Rise and fall slew at a pin, or nothing where no edge arrives (a pin
# held by case analysis)
proc pin_edges {pin} {
    set edges {}
    foreach edge {rise fall} {
        set value [get_property $pin slew_max_$edge]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            return {}
        }
        lappend edges $value
    }
    if {[lindex $edges 0] == 0.0 && [lindex $edges 1] == 0.0} {
        return {}
    }
    return $edges
}

# The budget's driving cell gives each engine input an edge at the
# engine's own loads of that pin. These edges, from the engine timed
# alone with its constraints and parasitics, are the budget that the top
# must meet at the same loads in the flat design.
read_verilog $engine_netlist
link_design esp_engine
set ::clock_tree_built 1
read_sdc $engine_sdc
set_propagated_clock [all_clocks]
read_spef $engine_spef
set engine_inputs {}
set engine_outputs {}
set edge_budgets [dict create]
foreach port [get_ports *] {
    set port_name [get_full_name $port]
    if {$port_name eq "clk"} continue
    if {[get_property $port direction] eq "output"} {
        lappend engine_outputs $port_name
        continue
    }
    lappend engine_inputs $port_name
    foreach pin [leaf_loads [get_nets -quiet $port_name]] {
        dict set edge_budgets $port_name [get_full_name $pin] [pin_edges $pin]
    }
}
set engine_inputs [lsort -dictionary $engine_inputs]
set engine_outputs [lsort -dictionary $engine_outputs]
if {[dict size $edge_budgets] == 0} {
    fail "no engine input with a load in $engine_netlist"
}

# =====================================================================
# Flat design
# =====================================================================

read_verilog $engine_netlist
read_verilog $cluster_netlist
link_design esp_cluster

set ::clock_tree_built 1
read_sdc $cluster_sdc
set_propagated_clock [all_clocks]

set engines [lsort [lmap cell [get_cells -filter "ref_name == esp_engine" *] {get_full_name $cell}]]
if {[llength $engines] != 4} {
    fail "[llength $engines] engine instances in $cluster_netlist"
}
foreach engine $engines {
    read_spef -path $engine $engine_spef
}
read_spef $cluster_spef

# A driver that neither extraction covers would be timed with ideal wires,
# unless its net reaches nothing (the SRAMs' unused read ports). A net
# that crosses an engine edge is covered in two parts, the top's wire and
# the engine's stub from its pin to the port buffer, and the timer joins
# them only at the pin, so such drivers count as partly annotated.
with_output_to_variable parasitics_text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $parasitics_text -> listed] ||
    ![regexp {Found (\d+) partially unannotated drivers} $parasitics_text -> partly]} {
    fail "no parasitic annotation summary"
}
set unannotated 0
set section ""
foreach line [split $parasitics_text "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set section full
    } elseif {[regexp {^Found \d+ partially} $line]} {
        set section partial
    } elseif {$section eq "full" && [regexp {^ (\S+)$} $line -> name]} {
        # A top input port that nothing reads has no wire to extract
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
            set others 1
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
            set others 0
        } else {
            fail "unannotated driver $name is neither pin nor port"
        }
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > $others} {
            incr unannotated
        }
    }
}

# =====================================================================
# Engine pin loads and input edges
# =====================================================================

# The load that the top presents at an engine output is the wire of its
# net in the top's extraction, scaled by the file's capacitance unit, and
# the pins of the top's cells on that net. Only the nets that reach an
# engine pin are taken from the file.
set spef_scale [dict get [spef_header $cluster_spef] scale]
set engine_names [join [lmap engine $engines {string map {. \\.} $engine}] |]
set spef_nets [exec awk -v "engines=^($engine_names)\$" {
    /^\*NAME_MAP/ { in_map = 1; next }
    /^\*(PORTS|D_NET)/ { in_map = 0 }
    in_map && /^\*[0-9]+ / { name[$1] = $2; if ($2 ~ engines) engine[$1] = $2; next }
    /^\*D_NET/ { net = $2; total = $3; in_conn = 0; pins = ""; loads = ""; next }
    /^\*CONN/ { in_conn = 1; next }
    in_conn && /^\*[IP] / {
        split($2, parts, ":")
        if (parts[1] in engine) {
            pins = pins " " engine[parts[1]] "/" parts[2] ":" $3
        } else if ($1 == "*P") {
            loads = loads " port:" $2
        } else if ($3 == "I") {
            cell = ""
            for (field = 4; field < NF; field++) if ($field == "*D") cell = $(field + 1)
            loads = loads " " cell "/" parts[2]
        }
        next
    }
    in_conn { in_conn = 0; if (pins != "") print (net in name ? name[net] : net), total, pins, "|", loads }
} $cluster_spef]
set top_loads [dict create]
foreach line [split $spef_nets "\n"] {
    if {$line eq ""} continue
    lassign [split $line |] head loads
    set pins [lassign $head net_name total]
    set load [expr {$total * $spef_scale}]
    foreach load_pin $loads {
        if {[string match port:* $load_pin]} {
            fail "top net $net_name joins engine pins to port [string range $load_pin 5 end]"
        }
        set lib_pin [get_lib_pins -quiet */$load_pin]
        if {$lib_pin eq ""} {
            fail "no Liberty pin $load_pin on top net $net_name"
        }
        set load [expr {$load + [get_property [lindex $lib_pin 0] capacitance]}]
    }
    set outputs [lsearch -all -inline $pins *:O]
    if {[llength $outputs] == 0} continue
    if {[llength $pins] > 1} {
        fail "top net $net_name joins engine pins [join $pins]"
    }
    dict set top_loads [lindex [split [lindex $outputs 0] :] 0] $load
}

# Each figure against the budget: the top's load at every output, and
# at every input the slew at each of the engine's own loads, rise and
# fall, less the budget's slew there. The largest difference of a pin
# stands for it.
set load_budget [port_budget * max load]
if {$load_budget eq ""} {
    fail "engine budget: no output load"
}
set pin_figures [dict create]
set loads_over 0
set edges_over 0
foreach engine $engines {
    foreach port_name $engine_outputs {
        set pin_name $engine/$port_name
        if {![dict exists $top_loads $pin_name]} {
            # An output that the top leaves unread has no wire to extract
            if {[llength [leaf_loads [get_nets -quiet -of_objects [get_pins $pin_name]]]] > 0} {
                fail "top net of $pin_name is missing from $cluster_spef"
            }
            continue
        }
        set load [dict get $top_loads $pin_name]
        dict set pin_figures $engine $port_name [list $load [expr {$load - $load_budget}]]
        if {$load > $load_budget} {
            incr loads_over
        }
    }
    foreach port_name $engine_inputs {
        if {![dict exists $edge_budgets $port_name]} continue
        set worst ""
        dict for {load_name budget} [dict get $edge_budgets $port_name] {
            set pin [get_pins -quiet $engine/$load_name]
            if {$pin eq ""} {
                fail "no pin $engine/$load_name in the flat design"
            }
            set edges [pin_edges $pin]
            if {$budget eq "" && $edges eq ""} continue
            if {$budget eq "" || $edges eq ""} {
                fail "$engine/$load_name has an edge in one design and none in the other"
            }
            foreach edge {0 1} {
                set excess [expr {[lindex $edges $edge] - [lindex $budget $edge]}]
                if {$worst eq "" || $excess > [lindex $worst 1]} {
                    set worst [list [lindex $edges $edge] $excess [lindex $budget $edge] [lindex {rise fall} $edge]]
                }
            }
        }
        if {$worst eq ""} continue
        dict set pin_figures $engine $port_name $worst
        if {[lindex $worst 1] > 0.0} {
            incr edges_over
        }
    }
}

# =====================================================================
# Report
# =====================================================================

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]

set report [open $report_file w]
puts $report "mode                 $mode"
puts $report "corner               $corner"
puts $report "unannotated_drivers  $unannotated with loads, [expr {$listed - $unannotated}] without"
puts $report "partly_annotated     $partly crossing an engine edge"
puts $report [format "setup_wns            %.3f ns" $setup_wns]
puts $report [format "setup_tns            %.3f ns" $setup_tns]
puts $report [format "hold_wns             %.3f ns" $hold_wns]
puts $report [format "hold_tns             %.3f ns" $hold_tns]
puts $report ""
puts $report [format "%-28s %-6s %7s %7s  %s" port dir budget min_bgt \
    [join [lmap engine $engines {format "%8s %8s" [string map {u_engine setup} $engine] [string map {u_engine hold} $engine]}] " "]]

# Worst slack through each engine pin in each placement, read at the cells
# that the pin's net meets inside the engine (its port buffer), since a
# pin of the hierarchy carries no timing of its own. A pin that no timed
# path crosses reads as unconstrained.
proc inner_slack {engine port_name side} {
    set worst ""
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $engine/$port_name]] {
        if {[get_property $pin is_hierarchical]} continue
        set value [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
        if {$value eq "" || abs($value) > 1e6} continue
        if {$worst eq "" || $value < $worst} {
            set worst $value
        }
    }
    return $worst
}
set worst_port_setup 1e9
set worst_port_hold 1e9
set engine_master_ports [lsort [lmap pin [get_pins [lindex $engines 0]/*] {get_property $pin lib_pin_name}]]
foreach port_name $engine_master_ports {
    set direction [get_property [get_pins [lindex $engines 0]/$port_name] direction]
    if {$port_name eq "clk"} continue
    set kind [expr {$direction eq "input" ? "input" : "output"}]
    set budget_max [port_budget $port_name max]
    set budget_min [port_budget $port_name min]
    set columns {}
    foreach engine $engines {
        set setup [inner_slack $engine $port_name max]
        set hold  [inner_slack $engine $port_name min]
        foreach figure {setup hold} {
            set value [set $figure]
            if {$value eq "" || abs($value) > 1e6} {
                lappend columns [format %8s -]
            } else {
                lappend columns [format %8.3f $value]
                if {$figure eq "setup"} {
                    set worst_port_setup [expr {min($worst_port_setup, $value)}]
                } else {
                    set worst_port_hold [expr {min($worst_port_hold, $value)}]
                }
            }
        }
    }
    puts $report [format "%-28s %-6s %7s %7s  %s" $port_name $direction \
        [expr {$budget_max eq "" ? "-" : $budget_max}] [expr {$budget_min eq "" ? "-" : $budget_min}] [join $columns " "]]
}
puts $report ""
puts $report [format "worst_port_setup     %.3f ns" $worst_port_setup]
puts $report [format "worst_port_hold      %.3f ns" $worst_port_hold]
puts $report ""

# Loads in fF at the outputs and edges in ps at the inputs, each against
# its budget. An input's figure is the slew of the edge furthest over its
# budget, shown with that budget, and a star marks a figure over budget.
puts $report "Engine pin loads (fF) and input edges (ps) against the budget:"
puts $report "outputs load at most [format %.1f [expr {1000 * $load_budget}]] fF,\
    inputs no slower than $budget_driver from an ideal edge at the engine's own loads"
puts $report [format "%-28s %-6s  %s" port dir [join [lmap engine $engines {format "%17s" $engine}] " "]]
set worst_figures [dict create]
foreach port_name [concat $engine_outputs $engine_inputs] {
    set direction [expr {$port_name in $engine_outputs ? "output" : "input"}]
    set columns {}
    foreach engine $engines {
        if {![dict exists $pin_figures $engine $port_name]} {
            lappend columns [format %17s -]
            continue
        }
        set figure [dict get $pin_figures $engine $port_name]
        set mark [expr {[lindex $figure 1] > 0.0 ? "*" : " "}]
        if {$direction eq "output"} {
            lappend columns [format "%16.1f%s" [expr {1000 * [lindex $figure 0]}] $mark]
        } else {
            lappend columns [format "%4s %5.1f/%5.1f%s" [lindex $figure 3] [expr {1000 * [lindex $figure 0]}] \
                [expr {1000 * [lindex $figure 2]}] $mark]
        }
        set key [list $engine $direction]
        if {![dict exists $worst_figures $key] || [lindex $figure 1] > [lindex [dict get $worst_figures $key] 2]} {
            dict set worst_figures $key [list $port_name {*}$figure]
        }
    }
    puts $report [format "%-28s %-6s  %s" $port_name $direction [join $columns " "]]
}
puts $report ""
foreach engine $engines {
    foreach direction {output input} {
        if {![dict exists $worst_figures [list $engine $direction]]} continue
        lassign [dict get $worst_figures [list $engine $direction]] port_name figure excess budget edge
        if {$direction eq "output"} {
            set line [format "worst_load           %s %.1f fF at %s (budget %.1f fF)" $engine \
                [expr {1000 * $figure}] $port_name [expr {1000 * $load_budget}]]
        } else {
            set line [format "worst_input_edge     %s %.1f ps %s at %s (budget %.1f ps)" $engine \
                [expr {1000 * $figure}] $edge $port_name [expr {1000 * $budget}]]
        }
        puts $report $line
        puts "flat_timing $mode $corner [string trim [regsub {\s+} $line { }]]"
    }
}
puts $report [format "loads_over_budget    %d" $loads_over]
puts $report [format "edges_over_budget    %d" $edges_over]
puts $report ""
report_checks -path_delay max -group_path_count 5 -format end >> $report_file
close $report
report_checks -path_delay max -fields {slew cap} -digits 3 >> $report_file
report_checks -path_delay min -fields {slew cap} -digits 3 >> $report_file

# =====================================================================
# Verdict
# =====================================================================

# Negative slack passes only where signoff/pending lists it by key
# esp_cluster:flat:<setup|hold>/<mode>/<corner>, and engine pins over the
# budget only where it lists flat_engine_pin_loads or flat_engine_pin_edges.
set pending {}
set handle [open $pending_file r]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend pending [lindex [split $line] 0]
}
close $handle

set ok 1
if {$unannotated > 0} {
    puts "flat_timing: $unannotated drivers without parasitics"
    set ok 0
}
foreach {kind count key} [list loads $loads_over flat_engine_pin_loads "input edges" $edges_over flat_engine_pin_edges] {
    set listed [expr {[lsearch -exact $pending $key] >= 0}]
    puts "flat_timing $mode $corner pins: $count $kind over the budget[expr {$count > 0 && $listed ? " (listed in signoff/pending)" : ""}]"
    if {$count > 0 && !$listed} {
        set ok 0
    }
}
foreach {check wns} [list setup $setup_wns hold $hold_wns] {
    set key "esp_cluster:flat:$check/$mode/$corner"
    set listed [expr {[lsearch -exact $pending $key] >= 0}]
    puts [format "flat_timing %s %s %s: WNS %.3f ns%s" $mode $corner $check $wns \
        [expr {$wns < 0 && $listed ? " (listed in signoff/pending)" : ""}]]
    if {$wns < 0 && !$listed} {
        set ok 0
    }
}
puts [expr {$ok ? "PASS" : "FAIL"}]
exit [expr {!$ok}]
