# ---------------------------------------------------------------------
# strips.tcl    West and east strip groups for placement
# ---------------------------------------------------------------------

# Side of every cell, -1 west and +1 east. The units' named cells, the
# die pins and the engine pins are fixed by the plan. An unnamed cell
# that synthesis left between them goes to the side that its output cone
# reaches, so that a path between the strips is cut at the register that
# launches it. A cell whose cone reaches both sides goes with its inputs,
# and what is still open takes the side of most of its neighbours. Clock,
# supply and high-fanout nets are left out, because they reach both strips
# anyway.
proc strip_sides {block unit_sides port_sides fanout_limit} {
    array set fixed {}
    array set free {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "esp_engine"} {
            continue
        }
        set side 0
        foreach {pattern value} $unit_sides {
            if {[string match $pattern [$inst getName]]} {
                set side $value
                break
            }
        }
        if {$side != 0} {
            set fixed([$inst getId]) $side
        } else {
            set free([$inst getId]) 0
        }
    }

    # Net table. Masks are 1 for west and 2 for east.
    set net_count 0
    array set inst_nets {}
    array set output_nets {}
    array set input_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
            continue
        }
        set iterms [$net getITerms]
        set bterms [$net getBTerms]
        set size [expr {[llength $iterms] + [llength $bterms]}]
        if {$size < 2 || $size > $fanout_limit} {
            continue
        }
        set index $net_count
        incr net_count
        set west($index) 0
        set east($index) 0
        set source_mask($index) 0
        set load_mask($index) 0
        set driver($index) ""
        set loads($index) {}
        foreach iterm $iterms {
            set inst [$iterm getInst]
            set output [$iterm isOutputSignal]
            if {[[$inst getMaster] getName] eq "esp_engine"} {
                set pin_box [[$iterm getMTerm] getBBox]
                set side [expr {2 * [$pin_box xCenter] < [[$inst getMaster] getWidth] ? -1 : 1}]
            } elseif {[info exists fixed([$inst getId])]} {
                set side $fixed([$inst getId])
            } else {
                set id [$inst getId]
                lappend inst_nets($id) $index
                if {$output} {
                    set driver($index) $id
                    lappend output_nets($id) $index
                } else {
                    lappend loads($index) $id
                    lappend input_nets($id) $index
                }
                continue
            }
            set mask [expr {$side < 0 ? 1 : 2}]
            if {$side < 0} {
                incr west($index)
            } else {
                incr east($index)
            }
            if {$output} {
                set source_mask($index) [expr {$source_mask($index) | $mask}]
            } else {
                set load_mask($index) [expr {$load_mask($index) | $mask}]
            }
        }
        foreach bterm $bterms {
            set side 0
            foreach {pattern value} $port_sides {
                if {[string match $pattern [$bterm getName]]} {
                    set side $value
                    break
                }
            }
            if {$side == 0} {
                continue
            }
            set mask [expr {$side < 0 ? 1 : 2}]
            if {$side < 0} {
                incr west($index)
            } else {
                incr east($index)
            }
            if {[$bterm getIoType] eq "INPUT"} {
                set source_mask($index) [expr {$source_mask($index) | $mask}]
            } else {
                set load_mask($index) [expr {$load_mask($index) | $mask}]
            }
        }
    }
    set cells [lsort -integer [array names inst_nets]]

    # Output cones, then input cones, in rounds until nothing grows
    foreach id $cells {
        set reach($id) 0
        set source($id) 0
    }
    for {set round 1} {$round <= 500} {incr round} {
        set changes 0
        foreach id $cells {
            if {![info exists output_nets($id)]} {
                continue
            }
            set mask $reach($id)
            foreach index $output_nets($id) {
                set mask [expr {$mask | $load_mask($index)}]
                foreach load $loads($index) {
                    set mask [expr {$mask | $reach($load)}]
                }
            }
            if {$mask != $reach($id)} {
                set reach($id) $mask
                incr changes
            }
        }
        if {$changes == 0} {
            break
        }
    }
    for {set round 1} {$round <= 500} {incr round} {
        set changes 0
        foreach id $cells {
            if {![info exists input_nets($id)]} {
                continue
            }
            set mask $source($id)
            foreach index $input_nets($id) {
                set mask [expr {$mask | $source_mask($index)}]
                if {$driver($index) ne ""} {
                    set mask [expr {$mask | $source($driver($index))}]
                }
            }
            if {$mask != $source($id)} {
                set source($id) $mask
                incr changes
            }
        }
        if {$changes == 0} {
            break
        }
    }
    set open 0
    foreach id $cells {
        set mask [expr {$reach($id) == 1 || $reach($id) == 2 ? $reach($id) : $source($id)}]
        set free($id) [expr {$mask == 1 ? -1 : ($mask == 2 ? 1 : 0)}]
        if {$free($id) == 0} {
            incr open
        }
    }

    # Majority rounds for the cells still open
    for {set round 1} {$round <= 50 && $open > 0} {incr round} {
        set changes 0
        foreach id $cells {
            if {$free($id) != 0} {
                continue
            }
            set score 0
            foreach index $inst_nets($id) {
                incr score [expr {$east($index) - $west($index)}]
                foreach member [concat $driver($index) $loads($index)] {
                    incr score $free($member)
                }
            }
            if {$score != 0} {
                set free($id) [expr {$score < 0 ? -1 : 1}]
                incr changes
                incr open -1
            }
        }
        if {$changes == 0} {
            break
        }
    }

    # Single moves that cut fewer nets, until none is left
    foreach id $cells {
        foreach index $inst_nets($id) {
            if {$free($id) < 0} {
                incr west($index)
            } elseif {$free($id) > 0} {
                incr east($index)
            }
        }
    }
    set moves 0
    for {set pass 1} {$pass <= 20} {incr pass} {
        set pass_moves 0
        foreach id $cells {
            set side $free($id)
            if {$side == 0} {
                continue
            }
            set gain 0
            foreach index $inst_nets($id) {
                set before [expr {$west($index) > 0 && $east($index) > 0}]
                if {$side < 0} {
                    set after [expr {$west($index) > 1}]
                } else {
                    set after [expr {$east($index) > 1}]
                }
                incr gain [expr {$before - $after}]
            }
            if {$gain > 0} {
                foreach index $inst_nets($id) {
                    incr west($index) [expr {$side < 0 ? -1 : 1}]
                    incr east($index) [expr {$side < 0 ? 1 : -1}]
                }
                set free($id) [expr {-$side}]
                incr pass_moves
            }
        }
        incr moves $pass_moves
        if {$pass_moves == 0} {
            break
        }
    }
    puts "strips: [llength $cells] unnamed cells given a side, $open left open, $moves moved to cut fewer nets"

    set sides [dict create]
    foreach id [array names fixed] {
        dict set sides $id $fixed($id)
    }
    foreach id [array names free] {
        dict set sides $id $free($id)
    }
    return $sides
}

# Name patterns of the units' cells, with their sides
proc unit_side_patterns {west_units east_units} {
    set sides {}
    foreach unit $west_units {
        lappend sides $unit.* -1
    }
    foreach unit $east_units {
        lappend sides $unit.* 1
    }
    return $sides
}

# Die pins by side: the west and east groups, the scan pins of the east
# strip and every other south pin, which stands below the west strip
proc port_sides {west_patterns east_patterns east_ports} {
    set sides {}
    foreach port $east_ports {
        lappend sides [string map {[ \\[ ] \\]} $port] 1
    }
    foreach pattern $west_patterns {
        lappend sides $pattern -1
    }
    foreach pattern $east_patterns {
        lappend sides $pattern 1
    }
    lappend sides * -1
    return $sides
}

# Cell area on each side, in um2, macros left out
proc side_areas {block sides} {
    set dbu [$block getDbUnitsPerMicron]
    set areas [dict create -1 0.0 0 0.0 1 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set id [$inst getId]
        set side [expr {[dict exists $sides $id] ? [dict get $sides $id] : 0}]
        dict set areas $side [expr {[dict get $areas $side] + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
    return $areas
}

# West edge of the engine column, from the die and the east strip
proc engine_column_west {block east_strip_width} {
    set die_east [ord::dbu_to_microns [[$block getDieArea] xMax]]
    set engine_width [ord::dbu_to_microns [[[ord::get_db] findMaster esp_engine] getWidth]]
    return [expr {$die_east - $east_strip_width - $engine_width}]
}

# Nets whose cells and pins lie on both sides of the engine column. With
# sides given, they are counted from the sides, else from the placement.
proc crossing_nets {block column_west column_east {sides {}}} {
    set crossing {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        set west 0
        set east 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "esp_engine"} {
                continue
            }
            if {[dict size $sides] > 0} {
                set side [expr {[dict exists $sides [$inst getId]] ? [dict get $sides [$inst getId]] : 0}]
            } else {
                set x [[$inst getBBox] xCenter]
                set side [expr {$x < $column_west ? -1 : ($x > $column_east ? 1 : 0)}]
            }
            if {$side < 0} {
                set west 1
            } elseif {$side > 0} {
                set east 1
            }
        }
        foreach bterm [$net getBTerms] {
            set x [[[lindex [$bterm getBPins] 0] getBBox] xCenter]
            if {$x < $column_west} {
                set west 1
            } elseif {$x > $column_east} {
                set east 1
            }
        }
        if {$west && $east} {
            lappend crossing $net
        }
    }
    return $crossing
}

# One region a strip, in bands of rows. Every band is followed by one row
# that belongs to no region, because the placer keeps other cells out of
# a region of any type, and the buffers that repair and the tree add later
# need rows beside the cells that they serve.
proc strip_regions {block sides boxes band_rows row_height} {
    set dbu [$block getDbUnitsPerMicron]
    set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
    foreach {name value} {west_strip -1 east_strip 1} {
        lassign [dict get $boxes $name] x_low x_high
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        for {set row 0} {$row * $row_height < $die_top} {incr row [expr {$band_rows + 1}]} {
            set y_low [expr {$row * $row_height}]
            set y_high [expr {min($die_top, ($row + $band_rows) * $row_height)}]
            odb::dbBox_create $region {*}[lmap coordinate [list $x_low $y_low $x_high $y_high] {
                expr {round($coordinate * $dbu)}
            }]
        }
        set group($value) [odb::dbGroup_create $region $name]
        set count($value) 0
    }
    foreach inst [$block getInsts] {
        set id [$inst getId]
        if {![dict exists $sides $id] || [$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        set value [dict get $sides $id]
        if {$value != 0} {
            $group($value) addInst $inst
            incr count($value)
        }
    }
    puts "strips: $count(-1) cells in the west strip, $count(1) in the east strip"
}

# The regions serve global placement only. Repair and legalization then
# place new cells beside the cells that they serve, and legalization moves
# no cell far enough to change strips.
proc remove_strip_regions {block} {
    foreach name {west_strip east_strip} {
        set region [$block findRegion $name]
        if {$region eq "NULL"} {
            continue
        }
        foreach group [$region getGroups] {
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
}
