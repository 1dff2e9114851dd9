# ---------------------------------------------------------------------
# antenna_check.tcl    Antenna check of a routed DEF in OpenROAD
# ---------------------------------------------------------------------

# The router's own antenna check passed a routed top in which OpenROAD's
# found a net at 217 on Metal4 against 200, on the address of an SA table
# SRAM (run C21), so the routed DEF is judged here too. Every pin that
# breaks a rule is written as one line {net pin} for the repair.
#   ANTENNA_LEFS    technology, cell, SRAM and block LEFs
#   ANTENNA_DEF     routed DEF
#   ANTENNA_REPORT  the check's report
#   ANTENNA_PINS    the pins that break a rule

foreach lef $::env(ANTENNA_LEFS) {
    read_lef $lef
}
read_def $::env(ANTENNA_DEF)
check_antennas -verbose -report_file $::env(ANTENNA_REPORT)

set handle [open $::env(ANTENNA_REPORT) r]
set text [read $handle]
close $handle

set net ""
set pin ""
set found {}
foreach line [split $text "\n"] {
    if {[regexp {^\s*Net:\s+(\S+)} $line match name]} {
        set net $name
        set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line match name]} {
        set pin $name
    } elseif {[string match *VIOLATED* $line]} {
        if {$net eq "" || $pin eq ""} {
            puts "antenna_check: a violation without its net and pin in $::env(ANTENNA_REPORT)"
            exit 1
        }
        if {[list $net $pin] ni $found} {
            lappend found [list $net $pin]
        }
    }
}

set handle [open $::env(ANTENNA_PINS) w]
foreach entry $found {
    puts $handle $entry
}
close $handle
puts "antenna_check: [llength $found] pins break a rule in $::env(ANTENNA_DEF)"
