#!/usr/bin/env tclsh
# ---------------------------------------------------------------------
# scan_swapped_link.tcl    Netlist copy with two scan inputs swapped
# ---------------------------------------------------------------------

# Usage: scan_swapped_link.tcl NETLIST COPY
#
# The scan data inputs of the first two scan flops in the netlist trade
# nets. Each chain through them then loses flops or takes another
# chain's tail, so the flush bench must fail on that copy.

lassign $argv netlist copy
if {$copy eq ""} {
    puts stderr "scan_swapped_link: usage: scan_swapped_link.tcl NETLIST COPY"
    exit 1
}

set handle [open $netlist]
set lines [split [read $handle] \n]
close $handle

# Lines of the first two scan data pins
set scan_pins {}
set in_scan_flop 0
set line_number 0
foreach line $lines {
    if {[regexp {^\s*sg13g2_sdf\w+\s+(\S+)} $line -> instance]} {
        set in_scan_flop 1
        set current $instance
    }
    if {$in_scan_flop && [regexp {\.SCD\(([^()]*)\)} $line -> net]} {
        lappend scan_pins [list $line_number $current $net]
        set in_scan_flop 0
        if {[llength $scan_pins] == 2} {
            break
        }
    }
    incr line_number
}
if {[llength $scan_pins] != 2} {
    puts stderr "scan_swapped_link: fewer than two scan flops in $netlist"
    exit 1
}
lassign $scan_pins first second
if {[string trim [lindex $first 2]] eq [string trim [lindex $second 2]]} {
    puts stderr "scan_swapped_link: both scan inputs are on one net"
    exit 1
}

# Swap
foreach {pin other} [list $first $second $second $first] {
    set index [lindex $pin 0]
    lset lines $index [string map [list ".SCD([lindex $pin 2])" ".SCD([lindex $other 2])"] $line]
    puts "scan_swapped_link: [lindex $pin 1] SCD [string trim [lindex $pin 2]] -> [string trim [lindex $other 2]]"
}

file mkdir [file dirname $copy]
set handle [open $copy w]
puts -nonewline $handle [join $lines \n]
close $handle
