# ---------------------------------------------------------------------
# gate.tcl    Stage gate: constraints, placement, supplies, slack
# ---------------------------------------------------------------------

# Rows of signoff/pending that open an item of this design
proc pending_keys {} {
    set keys {}
    set path $::project_root/signoff/pending
    if {![file exists $path]} {
        return $keys
    }
    set handle [open $path r]
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend keys [lindex [split $line] 0]
    }
    close $handle
    return $keys
}

proc is_pending {key} {
    foreach row [pending_keys] {
        if {[string match $row $key] || [string match "$row:*" $key]} {
            return 1
        }
    }
    return 0
}

# An input port whose net reaches no instance pin
proc is_unused_input {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getIoType] ne "INPUT"} {
        return 0
    }
    set net [$port getNet]
    return [expr {$net eq "NULL" || [llength [$net getITerms]] == 0}]
}

proc stage_gate {stage {judge_slack 1}} {
    set failures {}
    set report [open $::build_dir/gate_$stage.rpt w]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Constraints that match nothing: the SDC is read once more, captured
    with_output_to_variable sdc_text { read_sdc $::sdc_file }
    foreach line [split $sdc_text "\n"] {
        if {[regexp {WARNING|ERROR|not found} $line]} {
            lappend failures "constraint: $line"
        }
    }

    # Unconstrained endpoints, unclocked registers, loops
    with_output_to_variable setup_text {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    }
    # Once the budget counts from a reference pin, the router's timer also
    # lists the inputs that drive nothing (reserved descriptor and
    # completion bits) as unconstrained, although they end no path.
    # OpenSTA lists none of them, so they are dropped here and counted.
    # Spare flops have their clock pins tied, so they are listed as
    # unclocked. They are dropped and counted, and the count line goes
    # when it counts nothing else.
    set setup_lines {}
    set unused_inputs 0
    set spare_clocks 0
    set unclocked 0
    foreach line [split $setup_text "\n"] {
        set name [string trim $line]
        if {$name eq ""} continue
        if {[is_unused_input $block $name]} {
            incr unused_inputs
            continue
        }
        if {[string match spare_*/CLK $name]} {
            incr spare_clocks
            continue
        }
        regexp {There are (\d+) unclocked register/latch pins} $line match unclocked
        lappend setup_lines $line
    }
    if {$spare_clocks > 0} {
        puts $report "spare flop clock pins, tied: $spare_clocks"
        if {$unclocked == $spare_clocks} {
            set setup_lines [lsearch -all -inline -not -regexp $setup_lines {unclocked register/latch pins}]
        }
    }
    if {$unused_inputs > 0} {
        puts $report "inputs that drive nothing: $unused_inputs"
        if {[lsearch -regexp $setup_lines {^\s}] < 0} {
            set setup_lines [lsearch -all -inline -not -regexp $setup_lines {unconstrained endpoints}]
        }
    }
    foreach line $setup_lines {
        lappend failures "check_setup: $line"
    }

    # Legal placement
    if {[catch {check_placement -verbose} message]} {
        lappend failures "placement: $message"
    }

    # Macros inside the die, on the grid, placed and apart
    set die [$block getDieArea]
    set grid [expr {round(0.005 * $dbu)}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            lappend failures "macro $name is not placed"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend failures "macro $name lies outside the die"
        }
        set origin [$inst getOrigin]
        if {[lindex $origin 0] % $grid || [lindex $origin 1] % $grid} {
            lappend failures "macro $name is off the manufacturing grid"
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                lappend failures "macro $name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # No net bears a port's name without carrying that port. The DEF
    # allows it, but a reader that joins nets to ports by name would give
    # the port two drivers.
    foreach bterm [$block getBTerms] {
        set namesake [$block findNet [$bterm getName]]
        if {$namesake ne "NULL" && $namesake ne [$bterm getNet]} {
            lappend failures "net [$namesake getName] bears the name of port [$bterm getName] but does not carry it"
        }
    }

    # Every supply pin on a net
    set open_supplies 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open_supplies
                if {$open_supplies <= 10} {
                    lappend failures "supply [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
                }
            }
        }
    }
    if {$open_supplies > 10} {
        lappend failures "[expr {$open_supplies - 10}] more unconnected supply pins"
    }

    # Negative slack only where pending lists it. A stage whose slack the
    # next stage repairs and judges only reports it.
    set worst [sta::worst_slack -max]
    puts $report "worst setup slack [format %.3f $worst] ns"
    if {!$judge_slack} {
        puts $report "setup slack is judged after the next stage's repair"
    } elseif {$worst < 0.0} {
        if {[is_pending "$::design:slack:setup/func/slow"]} {
            puts $report "negative setup slack is listed in signoff/pending"
        } else {
            lappend failures "setup slack [format %.3f $worst] ns is negative and not pending"
        }
    }

    foreach failure $failures {
        puts $report "FAIL  $failure"
    }
    puts $report "gate $stage: [llength $failures] failed"
    close $report
    if {[llength $failures]} {
        error "stage gate $stage failed: [lindex $failures 0] (see gate_$stage.rpt)"
    }
}

# Router and antenna reports, which the tools leave empty when clean
proc route_reports_clean {report_files} {
    foreach report_file $report_files {
        if {![file exists $report_file]} {
            error "route: no report [file tail $report_file]"
        }
        if {[file size $report_file] > 0} {
            error "route: violations listed in [file tail $report_file]"
        }
    }
}
