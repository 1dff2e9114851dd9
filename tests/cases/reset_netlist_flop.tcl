#!/usr/bin/env tclsh
# ---------------------------------------------------------------------
# reset_netlist_flop.tcl    Netlist copy with flop resets tied off
# ---------------------------------------------------------------------

# Usage: reset_netlist_flop.tcl NETLIST INSTANCE_PREFIX COPY
#
# The reset pin of every flip-flop whose instance name starts with
# INSTANCE_PREFIX is tied inactive. Given the reset synchronizer, its
# stages start unknown and then release the internal reset before any
# flop behind it has been cleared, so the four-state check must fail.

lassign $argv netlist prefix copy
if {$copy eq ""} {
    puts stderr "reset_netlist_flop: usage: reset_netlist_flop.tcl NETLIST INSTANCE_PREFIX COPY"
    exit 1
}

set handle [open $netlist]
set lines [split [read $handle] \n]
close $handle

set line_number 0
set current ""
set changed 0
set done ""
foreach line $lines {
    if {[regexp {^\s*sg13g2_\w+\s+\\?(\S+)} $line -> instance]} {
        set current $instance
    }
    if {[string first $prefix $current] == 0 && $current ne $done
            && [regexp {\.RESET_B\(([^()]*)\)} $line -> net]} {
        lset lines $line_number [string map [list ".RESET_B($net)" ".RESET_B(1'b1)"] $line]
        puts "reset_netlist_flop: $current RESET_B [string trim $net] -> 1'b1"
        incr changed
        set done $current
    }
    incr line_number
}
if {!$changed} {
    puts stderr "reset_netlist_flop: no flop with a reset pin matches $prefix in $netlist"
    exit 1
}

file mkdir [file dirname $copy]
set handle [open $copy w]
puts -nonewline $handle [join $lines \n]
close $handle
