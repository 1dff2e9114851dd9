# ---------------------------------------------------------------------
# pins.tcl    Cluster pins on the west, east and south edges
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] strips.tcl]

load_stage pdn
set engine_west [engine_column_west [ord::get_db_block] $east_strip_width]

set block [ord::get_db_block]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
proc macro_box {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    lmap corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $corner}
}
proc macros_of {master_name} {
    lsort [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        $inst getName
    }]
}

# West: ingress and egress cross the SRAM column on Metal5, where the via
# stacks of the SRAM supply pins close some tracks. Pins go on the open
# tracks nearest mid-height, two tracks apart at least, in bus order.
set column_east [expr {[lindex [macro_box [lindex [macros_of $west_srams] 0]] 2] + $macro_halo}]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set clearance [expr {[ord::dbu_to_microns [$metal5 getSpacing]] + [ord::dbu_to_microns [$metal5 getWidth]] / 2}]
set closed {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[ord::dbu_to_microns [$sbox xMin]] > $column_east} {
                continue
            }
            set shapes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
            foreach shape $shapes {
                if {[$shape getTechLayer] eq $metal5} {
                    lappend closed [list [expr {[ord::dbu_to_microns [$shape yMin]] - $clearance}] \
                                         [expr {[ord::dbu_to_microns [$shape yMax]] + $clearance}]]
                }
            }
        }
    }
}
set track_pitch 0.42
set open_tracks {}
for {set track 1} {$track * $track_pitch < $die_height - $pin_corner_space} {incr track} {
    set y [expr {$track * $track_pitch}]
    set free 1
    foreach interval $closed {
        if {$y > [lindex $interval 0] && $y < [lindex $interval 1]} {
            set free 0
            break
        }
    }
    if {$free && $y > $pin_corner_space} {
        lappend open_tracks [list $track [expr {abs($y - $die_height / 2)}]]
    }
}
set west_names [lsort -dictionary [lmap port [get_ports $west_pin_pattern] {get_property $port name}]]
set taken {}
foreach candidate [lsort -real -index 1 $open_tracks] {
    set track [lindex $candidate 0]
    if {[lsearch -exact $taken [expr {$track - 1}]] < 0 && [lsearch -exact $taken [expr {$track + 1}]] < 0} {
        lappend taken $track
    }
    if {[llength $taken] == [llength $west_names]} {
        break
    }
}
if {[llength $taken] < [llength $west_names]} {
    error "pins: [llength $taken] open Metal5 tracks across the SRAM column for [llength $west_names] west pins"
}
foreach name $west_names track [lsort -integer $taken] {
    place_pin -pin_name $name -layer Metal5 -location [list 0 [expr {$track * $track_pitch}]] -force_to_die_boundary
}
puts [format "pins: %d west pins on Metal5 between y %.2f and %.2f um" [llength $west_names] \
    [expr {[tcl::mathfunc::min {*}$taken] * $track_pitch}] [expr {[tcl::mathfunc::max {*}$taken] * $track_pitch}]]

# East: cipher lanes above the replay columns and below the keep-out
set east_names [macros_of $east_srams]
set east_low  [expr {[lindex [macro_box [lindex $east_names end]] 3] + $macro_halo}]
set east_high [expr {$die_height - $keepout_height - $pin_corner_space}]

# South: clock, reset and test in the west logic column; the scan pins
# of the chains that end in the east strip between the replay columns
set south_west_low  [expr {[lindex [macro_box [lindex [macros_of $west_srams] 0]] 2] + $macro_halo}]
set south_west_high [expr {$engine_west - $pin_corner_space}]
set south_east_low  [expr {[lindex [macro_box [lindex $east_names 0]] 2] + $macro_halo}]
set south_east_high [expr {[lindex [macro_box [lindex $east_names 1]] 0] - $macro_halo}]

set west_pins  [get_ports $west_pin_pattern]
set east_pins  [get_ports $east_pin_pattern]
set east_scan  {}
set south_pins {}
foreach port [get_ports $south_pin_pattern] {
    if {[get_property $port name] in $east_scan_ports} {
        lappend east_scan $port
    } else {
        lappend south_pins $port
    }
}
set signal_ports [llength [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bterm
}]]
if {[llength $west_pins] + [llength $east_pins] + [llength $south_pins] + [llength $east_scan] != $signal_ports} {
    error "pins: $signal_ports signal ports, of which [llength $west_pins] west, [llength $east_pins] east, [llength $south_pins] and [llength $east_scan] south"
}

set_io_pin_constraint -pin_names $east_pins  -region right:$east_low-$east_high
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_west_low-$south_west_high
set_io_pin_constraint -pin_names $east_scan  -region bottom:$south_east_low-$south_east_high

place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} \
    -corner_avoidance $pin_corner_space -min_distance 2 -min_distance_in_tracks

save_stage pins
