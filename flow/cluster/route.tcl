# ---------------------------------------------------------------------
# route.tcl    Cluster global and detailed routing with antenna repair
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common gate.tcl]
source [file join [file dirname [info script]] .. common global_route.tcl]
source [file join [file dirname [info script]] .. common timing_report.tcl]

set ::clock_tree_built 1
load_stage hold_shift
set_propagated_clock [all_clocks]

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_fill_* sg13g2_decap_*}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# =====================================================================
# Global route
# =====================================================================

set_routing_adjustments TopMetal1 $routing_adjustments
run_global_route route_global

# Setup repair on the global routes. Hold is repaired on the extracted
# routes in the ECO stage: with the buffers beside the engine pins, hold
# repair here, on the global routes' estimates, put up to 2.4 ns of delay
# cells on the lane arbiter's port paths, and the routed top then missed
# setup by 0.34 ns on its extracted routes. The margin is that of the
# clock tree stage.
# Sign-off reads the slow corner with the extraction rules' capacitance
# times 1.12, which put the top 0.33 ns behind this flow's timing (run
# signoff-06), so setup repair aims that far past zero.
set setup_margin [setting SETUP_MARGIN 0.35]
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -cap_margin [setting CAP_MARGIN 15]
repair_timing -setup -setup_margin $setup_margin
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

proc route_in_detail {{seed 0} {bottom Metal1} {options {}}} {
    detailed_route \
        -output_drc $::build_dir/route_drc.rpt \
        -bottom_routing_layer $bottom \
        -top_routing_layer TopMetal1 \
        -or_seed $seed \
        -verbose 1 \
        {*}$options
}

proc violations_left {report_file} {
    set handle [open $report_file r]
    set count [regexp -all -line {^violation type} [read $handle]]
    close $handle
    return $count
}

# Signal nets named in the router's report
proc violating_nets {report_file} {
    set handle [open $report_file r]
    set names {}
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
        set name [string map {\\ {}} $name]
        if {$name ni {VDD VSS} && $name ni $names} {
            lappend names $name
        }
    }
    close $handle
    return $names
}

# Violation boxes in the router's report, in database units
proc violation_boxes {report_file} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set handle [open $report_file r]
    set boxes {}
    foreach {match x1 y1 x2 y2} [regexp -all -inline \
            {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $handle]] {
        lappend boxes [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    }
    close $handle
    return $boxes
}

# Signal nets with a pin within reach (um) of a violation box. Their
# wires are taken out with the violating net's, so that the router can
# reach the pin from another side when one seed after another has solved
# its access the same way.
proc nets_near_violations {report_file reach_um} {
    set block [ord::get_db_block]
    set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
    set names {}
    foreach box [violation_boxes $report_file] {
        lassign $box x1 y1 x2 y2
        set x1 [expr {$x1 - $reach}]
        set y1 [expr {$y1 - $reach}]
        set x2 [expr {$x2 + $reach}]
        set y2 [expr {$y2 + $reach}]
        foreach inst [$block getInsts] {
            set ibox [$inst getBBox]
            if {[$ibox xMax] < $x1 || [$ibox xMin] > $x2 || [$ibox yMax] < $y1 || [$ibox yMin] > $y2} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                set pbox [$iterm getBBox]
                if {[$pbox xMax] < $x1 || [$pbox xMin] > $x2 || [$pbox yMax] < $y1 || [$pbox yMin] > $y2} {
                    continue
                }
                if {[$net getName] ni $names} {
                    lappend names [$net getName]
                }
            }
        }
    }
    return $names
}

route_in_detail

# The long wires of the top break antenna ratios that the repair on global
# routes did not foresee, and a first pass can stop with a few violations
# at SRAM pins that stand 0.25 um apart. Each further round repairs the
# antennas on the detailed routes and routes again from the wires that
# stand.
set rounds [setting ROUTE_ROUNDS 3]
for {set round 1} {$round <= $rounds} {incr round} {
    set violations [violations_left $build_dir/route_drc.rpt]
    set antennas [check_antennas]
    puts "route: $violations violations and $antennas antenna nets before round $round"
    if {$violations == 0 && $antennas == 0} {
        break
    }
    if {$antennas > 0} {
        # Bridges cured most antennas in the first round and none later,
        # so later rounds put diodes beside the gates.
        if {$round == 1} {
            repair_antennas sg13g2_antennanp
        } else {
            repair_antennas sg13g2_antennanp -diode_only
        }
        check_placement
    }
    # Wires that a pass left in violation are taken out, so that the next
    # pass routes those nets anew from their guides, with another seed.
    # From the third round, the nets with a pin within 5 um of a violation
    # lose their wires too.
    if {$round > 1} {
        set names [violating_nets $build_dir/route_drc.rpt]
        if {$round > 2} {
            foreach name [nets_near_violations $build_dir/route_drc.rpt 5.0] {
                if {$name ni $names} {
                    lappend names $name
                }
            }
            puts "route: round $round routes [llength $names] nets anew"
        }
        foreach name $names {
            set net [[ord::get_db_block] findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    # From the third round the nets taken out go first and keep off
    # Metal1 but for their pins, so that a wire that ran on Metal1 from an
    # SRAM pin leaves it another way (run C15: one NS Metal violation at
    # an SRAM output pin, which two rounds with other seeds had kept). The
    # lowest layer then stays Metal2 in the database; the ECO stage sets
    # its own.
    if {$round > 2} {
        route_in_detail [expr {$round - 1}] Metal2 [list -first_nets $names]
    } else {
        route_in_detail [expr {$round - 1}]
    }
}

# Plain fill only: the decap cells break the kit's Metal1 spacing rule.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

check_antennas -report_file $build_dir/route_antenna.rpt
write_db $build_dir/route_unchecked.odb
route_reports_clean [list $build_dir/route_drc.rpt $build_dir/route_antenna.rpt]

# =====================================================================
# Reports
# =====================================================================

# The routes are judged by their extraction. On global-route estimates
# the routed top read 0.21 ns short of setup where its extracted routes
# met it by 0.23 ns. The database is written first, since extraction
# drops the router's patches.
save_stage route
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build_dir/route_extracted.spef
read_spef $build_dir/route_extracted.spef
write_timing_figures $build_dir/route_timing.rpt
report_design_area
report_row_utilization $build_dir/route_utilization.rpt

# The ECO stage repairs setup and hold on these extracted routes and its
# gate judges the slack, so this gate only reports it. With the buffers
# beside the engine pins, the port paths into the egress merge and the
# lane arbiter read up to 0.31 ns short here.
stage_gate route 0
