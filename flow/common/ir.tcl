# ---------------------------------------------------------------------
# ir.tcl    Static drop estimate of a placed level
# ---------------------------------------------------------------------

# Typical corner and the default switching activity, fed over the level's
# own top straps. The top's figure leaves out the engines' current, which
# their own grid carries from TopMetal2 down.
proc estimate_drop {stage} {
    load_stage $stage
    estimate_parasitics -placement
    set supply_volts 1.2
    set_pdnsim_net_voltage -net VDD -voltage $supply_volts
    set_pdnsim_net_voltage -net VSS -voltage 0.0
    tee -file $::build_dir/ir_power.rpt {report_power}

    set record [open $::build_dir/ir.rpt w]
    foreach net_name {VDD VSS} {
        set voltage_file $::build_dir/ir_[string tolower $net_name].csv
        tee -variable report [list analyze_power_grid -net $net_name -source_type STRAPS -voltage_file $voltage_file]
        if {![regexp {Worstcase IR drop: ([-\d.e+]+) V} $report -> worst_volts]} {
            close $record
            error "ir: no drop reported for $net_name"
        }

        # Worst pins from the voltage file, to show where the drop sits
        set handle [open $voltage_file r]
        set pins {}
        gets $handle
        while {[gets $handle line] >= 0} {
            set fields [split $line ","]
            if {[llength $fields] < 4} {
                continue
            }
            set volts [lindex $fields end]
            set drop [expr {$net_name eq "VDD" ? $supply_volts - $volts : $volts}]
            lappend pins [list $drop [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
        }
        close $handle
        set pins [lsort -real -decreasing -index 0 $pins]
        set limit [expr {0.015 * $supply_volts}]
        set over [llength [lmap pin $pins {
            if {[lindex $pin 0] <= $limit} break
            set pin
        }]]
        puts $record [format "%-4s worst %6.2f mV  %5.2f%%  pins over 1.5%% %d of %d" $net_name \
            [expr {1000 * $worst_volts}] [expr {100 * $worst_volts / $supply_volts}] $over [llength $pins]]
        foreach pin [lrange $pins 0 4] {
            puts $record [format "     %6.2f mV  %s" [expr {1000 * [lindex $pin 0]}] [lrange $pin 1 end]]
        }
    }
    close $record
}
