# ---------------------------------------------------------------------
# west_cut.tcl    Nets across the west column's horizontal cuts
# ---------------------------------------------------------------------

# A net counts when every pin lies west of a line 5 um inside the engine
# column, once at each cut that the span of its pins crosses. Supply and
# clock nets are left out.
#   TOP_DEF  placed top DEF
#   LEFS     technology, cell, SRAM and engine LEFs

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(TOP_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cuts {300 586 900 1183 1500 1780}

set engine_x ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "esp_engine"} {
        set x [lindex [$inst getLocation] 0]
        if {$engine_x eq "" || $x < $engine_x} {
            set engine_x $x
        }
    }
}
if {$engine_x eq ""} {
    puts "west_cut: no engine instance in $::env(TOP_DEF)"
    exit 1
}
set line [expr {$engine_x + 5 * $dbu}]

foreach cut $cuts {
    set crossing($cut) 0
}

# Pin positions, at the middle of each pin's shapes
proc pin_point {term} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
        set box [[$term getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

set counted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set points {}
    foreach term [$net getITerms] {
        lappend points [pin_point $term]
    }
    foreach term [$net getBTerms] {
        set box [$term getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $points] < 2} {
        continue
    }
    set west 1
    set low ""
    set high ""
    foreach point $points {
        lassign $point x y
        if {$x >= $line} {
            set west 0
            break
        }
        if {$low eq "" || $y < $low} {
            set low $y
        }
        if {$high eq "" || $y > $high} {
            set high $y
        }
    }
    if {!$west} {
        continue
    }
    incr counted
    foreach cut $cuts {
        set position [expr {$cut * $dbu}]
        if {$low < $position && $high > $position} {
            incr crossing($cut)
        }
    }
}

puts "west_cut: [$block getName], line at [format %.2f [expr {double($line) / $dbu}]] um, $counted west nets"
foreach cut $cuts {
    puts [format "cut %5d um  %6d nets" $cut $crossing($cut)]
}
