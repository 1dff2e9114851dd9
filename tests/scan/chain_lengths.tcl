#!/usr/bin/env tclsh
# ---------------------------------------------------------------------
# chain_lengths.tcl    Chain lengths for the scan flush bench
# ---------------------------------------------------------------------

# Usage: chain_lengths.tcl ENGINE_REPORT CLUSTER_REPORT ENGINE_NETLIST CLUSTER_NETLIST OUT
#
# Reads the four chains of each level from its chain report and writes
# one plusarg a chain of the top (0 to 3 top, 4e+4 to 4e+7 engine e).
# The chain lengths of a level must add up to its scan flops, because a
# flop that is left out of every chain would not be seen by the flush.

proc fail {message} {
    puts stderr "chain_lengths: FAIL $message"
    exit 1
}

proc read_chains {report} {
    if {![file readable $report]} {
        fail "no chain report $report"
    }
    set handle [open $report]
    set lengths {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^chain\s+(\d+)\s+flops\s+(\d+)} $line -> index length]} {
            dict set lengths $index $length
        }
    }
    close $handle
    for {set index 0} {$index < 4} {incr index} {
        if {![dict exists $lengths $index] || [dict get $lengths $index] < 1} {
            fail "$report has no chain $index"
        }
    }
    if {[dict size $lengths] != 4} {
        fail "$report lists [dict size $lengths] chains, not 4"
    }
    return $lengths
}

proc count_scan_flops {netlist} {
    if {![file readable $netlist]} {
        fail "no netlist $netlist"
    }
    set handle [open $netlist]
    set count 0
    set spares 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*sg13g2_sdf\w+\s+\\?(\S+)} $line -> name]} {
            # Spare flops stay off the chains, with every input tied
            if {[string match spare_* $name]} {
                incr spares
            } else {
                incr count
            }
        }
    }
    close $handle
    return [list $count $spares]
}

lassign $argv engine_report cluster_report engine_netlist cluster_netlist out_file
if {$out_file eq ""} {
    fail "usage: chain_lengths.tcl ENGINE_REPORT CLUSTER_REPORT ENGINE_NETLIST CLUSTER_NETLIST OUT"
}

set engine  [read_chains $engine_report]
set cluster [read_chains $cluster_report]

# Every scan flop in exactly one chain
foreach {level lengths netlist} [list esp_engine $engine $engine_netlist esp_cluster $cluster $cluster_netlist] {
    set sum [tcl::mathop::+ {*}[dict values $lengths]]
    lassign [count_scan_flops $netlist] flops spares
    if {$sum != $flops} {
        fail "$level chains hold $sum flops, netlist has $flops scan flops"
    }
    puts "chain_lengths: $level [dict values $lengths] = $flops scan flops, $spares spare flops off the chains"
}

# One plusarg a chain of the top
file mkdir [file dirname $out_file]
set handle [open $out_file w]
for {set index 0} {$index < 4} {incr index} {
    puts $handle "+chain_length_$index=[dict get $cluster $index]"
}
for {set engine_index 0} {$engine_index < 4} {incr engine_index} {
    for {set index 0} {$index < 4} {incr index} {
        set chain [expr {4 * $engine_index + 4 + $index}]
        puts $handle "+chain_length_$chain=[dict get $engine $index]"
    }
}
close $handle
