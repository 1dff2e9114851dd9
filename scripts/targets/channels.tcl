# ---------------------------------------------------------------------
# channels.tcl    Channel widths between the top's partitions
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] views.tcl]

set channel_limit_um 40.0
set top_def [setting TOP_DEF ""]

set block [load_block channels $top_def]
set dbu [$block getDbUnitsPerMicron]

# Placed boxes of the hardened partitions
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq "esp_engine"} {
        if {![$inst isPlaced]} {
            verdict 0 "channels: [$inst getName] is not placed in $top_def"
        }
        lappend partitions [list [$inst getName] {*}[box_um [$inst getBBox] $dbu]]
    }
}
if {[llength $partitions] < 2} {
    verdict 0 "channels: [llength $partitions] engine instances in $top_def, so no channel to measure"
}

# A channel lies between two partitions that face each other, with no
# third partition between them.
proc facing_gap {a b axis} {
    lassign $a - ax0 ay0 ax1 ay1
    lassign $b - bx0 by0 bx1 by1
    if {$axis eq "y"} {
        if {min($ax1, $bx1) - max($ax0, $bx0) <= 0 || $by0 < $ay0} {
            return {}
        }
        return [expr {$by0 - $ay1}]
    }
    if {min($ay1, $by1) - max($ay0, $by0) <= 0 || $bx0 < $ax0} {
        return {}
    }
    return [expr {$bx0 - $ax1}]
}

set channels {}
foreach a $partitions {
    foreach axis {x y} {
        set nearest {}
        foreach b $partitions {
            if {[lindex $a 0] eq [lindex $b 0]} continue
            set gap [facing_gap $a $b $axis]
            if {$gap ne "" && ($nearest eq "" || $gap < [lindex $nearest 1])} {
                set nearest [list [lindex $b 0] $gap]
            }
        }
        if {$nearest ne ""} {
            lappend channels [list "[lindex $a 0]-[lindex $nearest 0]" [lindex $nearest 1]]
        }
    }
}
if {[llength $channels] == 0} {
    verdict 0 "channels: no two of the [llength $partitions] engines face each other"
}

set bad [lmap channel $channels {
    lassign $channel name width
    if {$width >= 0.0 && $width <= $channel_limit_um} continue
    set channel
}]
set widths [lmap channel [lsort -real -index 1 $channels] {format "%s %.2f" {*}$channel}]
set figure [format "channels: %d between %d engines, widest %.2f um, at most %.1f um (%s)" \
    [llength $channels] [llength $partitions] [lindex [lsort -real -index 1 $channels] end 1] $channel_limit_um [join $widths ", "]]
if {[llength $bad] > 0} {
    append figure "; overlapping or too wide: [join [lmap channel $bad {lindex $channel 0}] {, }]"
}
verdict [expr {[llength $bad] == 0}] $figure
