# ---------------------------------------------------------------------
# pin_buffers.tcl    Buffers beside the engine signal pins
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]

load_stage scan

set block [ord::get_db_block]

# =====================================================================
# Cells and their pins
# =====================================================================

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "pin_buffers: no cell $name"
    }
    return $master
}

proc signal_pin {master direction} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
            return [$mterm getName]
        }
    }
    error "pin_buffers: [$master getName] has no $direction pin"
}

set output_master [find_master $pin_output_buffer]
set input_master [find_master $pin_input_buffer]

# A name for the database from an engine pin, such as u_engine0_job_data_56
proc pin_label {iterm} {
    set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    return [string map {\[ _ \] {} . _} $name]
}

# A cell of the given master whose input joins from_net and whose output
# joins to_net. The cells and their nets are kept from later repair once
# all are connected, since the database connects nothing to a kept net.
set kept {}
proc add_cell {name master from_net to_net} {
    set inst [odb::dbInst_create $::block $master $name]
    [$inst findITerm [signal_pin $master INPUT]] connect $from_net
    [$inst findITerm [signal_pin $master OUTPUT]] connect $to_net
    lappend ::kept $inst
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "pin_buffers: net $name exists already"
    }
    lappend ::kept $net
    return $net
}

# =====================================================================
# Buffers on every engine signal pin but the clock
# =====================================================================

# An output drives one buffer, which takes over the top's net, so the
# top's wire and loads stay off the engine pin. An input is driven by one
# buffer next to it, so the top's long wires end there. Each buffer and
# its net to the pin are kept from later repair.
set engines [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "esp_engine"} continue
    set inst
}]]
if {[llength $engines] != 4} {
    error "pin_buffers: [llength $engines] engine instances"
}

# A top port on a buffered net gets a plain buffer of its own between it
# and the kept cells. Port buffering and hold repair leave a net alone
# whose driver or load is kept, and a scan port that reaches an engine pin
# directly then missed hold by 23 ps at the fast corner.
set port_master [find_master $pin_port_buffer]
proc port_side {net} {
    foreach bterm [$net getBTerms] {
        return $bterm
    }
    return ""
}

proc unread_input {iterm} {
    set name [[$iterm getMTerm] getName]
    set lib_pin [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/$name]
    if {$lib_pin eq ""} {
        error "pin_buffers: no Liberty pin for [[$iterm getInst] getName]/$name"
    }
    return [expr {[get_property [lindex $lib_pin 0] capacitance] == 0.0}]
}

set placements {}
set outputs 0
set inputs 0
set unloaded 0
set unread 0
set port_buffers 0
set branch_master [find_master $pin_branch_buffer]
set branches [dict create]
set branch_buffers 0
foreach engine $engines {
    foreach iterm [$engine getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        set label [pin_label $iterm]
        # An input that the engine leaves unread has no capacitance in its
        # view and keeps its net as it is.
        if {[$iterm isInputSignal] && [unread_input $iterm]} {
            incr unread
            continue
        }
        if {[$iterm isOutputSignal]} {
            # An output that the top leaves unread keeps its net as it is
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                incr unloaded
                continue
            }
            set pin_net [add_net pin_net_$label]
            $iterm disconnect
            $iterm connect $pin_net
            set to_net $net
            set port [port_side $net]
            if {$port ne ""} {
                set to_net [odb::dbNet_create $block port_net_$label]
                set port_buffer [odb::dbInst_create $block $port_master port_buffer_$label]
                [$port_buffer findITerm [signal_pin $port_master INPUT]] connect $to_net
                [$port_buffer findITerm [signal_pin $port_master OUTPUT]] connect $net
                lappend placements [list 2 $port_buffer $port 0]
                incr port_buffers
            }
            set buffer [add_cell pin_buffer_$label $output_master $pin_net $to_net]
            lappend placements [list 1 $buffer $iterm 0]
            incr outputs
        } else {
            set from_net $net
            set port [port_side $net]
            if {$port ne ""} {
                # The port buffer takes over every load of the port's net
                set from_net [odb::dbNet_create $block port_net_$label]
                foreach load [$net getITerms] {
                    $load disconnect
                    $load connect $from_net
                }
                set port_buffer [odb::dbInst_create $block $port_master port_buffer_$label]
                [$port_buffer findITerm [signal_pin $port_master INPUT]] connect $net
                [$port_buffer findITerm [signal_pin $port_master OUTPUT]] connect $from_net
                lappend placements [list 2 $port_buffer $port 0]
                incr port_buffers
            }
            # A net that many of the top's cells share (the reset, the scan
            # enable) reaches the pin buffers through a buffer of its own,
            # which the placer and repair are free to place, size and
            # buffer. Behind the repair tree of the top's flip-flops, the
            # release of rst_n reached u_engine3 0.31 ns late after the
            # clock tree, with three cells at each engine input.
            if {[llength [$from_net getITerms]] > $side_fanout_limit} {
                if {![dict exists $branches $from_net]} {
                    set branch_net [odb::dbNet_create $block branch_net_$label]
                    set branch [odb::dbInst_create $block $branch_master branch_buffer_$label]
                    [$branch findITerm [signal_pin $branch_master INPUT]] connect $from_net
                    [$branch findITerm [signal_pin $branch_master OUTPUT]] connect $branch_net
                    dict set branches $from_net $branch_net
                    incr branch_buffers
                }
                set from_net [dict get $branches $from_net]
            }
            set pin_net [add_net pin_net_$label]
            set buffer [add_cell pin_buffer_$label $input_master $from_net $pin_net]
            $iterm disconnect
            $iterm connect $pin_net
            # The pins with the least load of their own, whose budget edge
            # is the sharpest, take the places nearest the engine first.
            set own_load [get_property [lindex [get_lib_pins */esp_engine/[[$iterm getMTerm] getName]] 0] capacitance]
            lappend placements [list 0 $buffer $iterm $own_load]
            incr inputs
        }
    }
}
foreach object $kept {
    $object setDoNotTouch 1
}
puts "pin_buffers: $outputs outputs and $inputs inputs buffered, $unloaded outputs unread by the top,\
    $unread inputs unread by the engine, $port_buffers port buffers, $branch_buffers branch buffers"

# =====================================================================
# Placement beside the pins
# =====================================================================

# Rows as site intervals, with what is placed on them already
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] [$box dy]]
}
set rows [lsort -integer -index 0 $rows]
set row_ys [lmap row $rows {lindex $row 0}]
set taken [dict create]

proc take {row_index x0 x1} {
    dict lappend ::taken $row_index [list $x0 $x1]
}

set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    lappend obstacles [$inst getBBox]
}
foreach blockage [$block getBlockages] {
    lappend obstacles [$blockage getBBox]
}
for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] y x0 x1 site orient height
    foreach box $obstacles {
        if {[$box yMin] < $y + $height && [$box yMax] > $y && [$box xMin] < $x1 && [$box xMax] > $x0} {
            take $index [$box xMin] [$box xMax]
        }
    }
}

# Free site position in a row nearest to x for a cell of this width, or
# nothing
proc nearest_in_row {row_index x width} {
    lassign [lindex $::rows $row_index] y x0 x1 site
    set spans [lsort -integer -index 0 [expr {[dict exists $::taken $row_index] ? [dict get $::taken $row_index] : {}}]]
    set gaps {}
    set start $x0
    foreach span $spans {
        lassign $span taken0 taken1
        if {$taken0 > $start} {
            lappend gaps [list $start $taken0]
        }
        set start [expr {max($start, $taken1)}]
    }
    if {$start < $x1} {
        lappend gaps [list $start $x1]
    }
    set best ""
    foreach gap $gaps {
        lassign $gap gap0 gap1
        set first [expr {$x0 + (($gap0 - $x0 + $site - 1) / $site) * $site}]
        set final [expr {$x0 + (($gap1 - $width - $x0) / $site) * $site}]
        if {$final < $first} continue
        set want [expr {$x0 + round(double($x - $width / 2 - $x0) / $site) * $site}]
        set position [expr {min(max($want, $first), $final)}]
        if {$best eq "" || abs($position + $width / 2 - $x) < abs($best + $width / 2 - $x)} {
            set best $position
        }
    }
    return $best
}

# Nearest free place to a point over the rows above and below it. Each
# cell keeps a quarter of its width free on either side: packed solid, the
# cells of the east pins of engines 0 and 1 filled the 40 um band of rows
# beside the engine column, and detailed routing left over 1,100
# violations there.
proc place_near {inst x y} {
    set body [[$inst getMaster] getWidth]
    set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    set margin [expr {(($body / 4 + $site - 1) / $site) * $site}]
    set width [expr {$body + $margin}]
    set start [lsearch -integer -sorted -bisect $::row_ys $y]
    set best ""
    set best_distance 0
    for {set reach 0} {$reach < [llength $::rows]} {incr reach} {
        set checked 0
        foreach index [list [expr {$start - $reach}] [expr {$start + $reach + 1}]] {
            if {$index < 0 || $index >= [llength $::rows]} continue
            lassign [lindex $::rows $index] row_y x0 x1 row_site orient height
            set dy [expr {abs($row_y + $height / 2 - $y)}]
            if {$best ne "" && $dy >= $best_distance} continue
            incr checked
            set position [nearest_in_row $index $x $width]
            if {$position eq ""} continue
            set distance [expr {abs($position + $width / 2 - $x) + $dy}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $index $position]
                set best_distance $distance
            }
        }
        if {$checked == 0 && $best ne ""} break
    }
    if {$best eq ""} {
        error "pin_buffers: no room for [$inst getName]"
    }
    lassign $best index position
    lassign [lindex $::rows $index] row_y x0 x1 row_site orient
    $inst setOrient $orient
    $inst setLocation [expr {$position + $margin}] $row_y
    $inst setPlacementStatus FIRM
    take $index $position [expr {$position + $body + 2 * $margin}]
}

# The input buffers go first, because their edge at the pin grows with
# the wire to it, then the output buffers, which may stand up to 200 um
# from their pins within the budget's load, then the port buffers.
proc target_point {object} {
    if {[string match *dbITerm* $object]} {
        return [lrange [$object getAvgXY] 1 2]
    }
    if {[string match *dbBTerm* $object]} {
        set box [[lindex [$object getBPins] 0] getBBox]
    } else {
        set box [$object getBBox]
    }
    return [list [$box xCenter] [$box yCenter]]
}
foreach kind {0 1 2} {
    set work {}
    foreach entry $placements {
        lassign $entry entry_kind inst target priority
        if {$entry_kind != $kind} continue
        lappend work [list $priority [lindex [target_point $target] 1] $inst $target]
    }
    foreach entry [lsort -real -index 0 [lsort -integer -index 1 $work]] {
        lassign $entry priority y inst target
        place_near $inst {*}[target_point $target]
    }
}
global_connect

# =====================================================================
# Report
# =====================================================================

# Distance from each engine pin to the cell beside it, which drives the
# pin or is driven by it
proc pin_distance {entry} {
    lassign $entry kind inst target
    lassign [target_point $target] x y
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {(abs([$box xCenter] - $x) + abs([$box yCenter] - $y)) / double($dbu)}]
}
set report [open $build_dir/pin_buffers.rpt w]
puts $report [format "%-24s %d" outputs_buffered $outputs]
puts $report [format "%-24s %d" inputs_driven $inputs]
puts $report [format "%-24s %d" outputs_unread $unloaded]
puts $report [format "%-24s %d" inputs_unread $unread]
puts $report [format "%-24s %d" port_buffers $port_buffers]
puts $report [format "%-24s %d" branch_buffers $branch_buffers]
foreach {label wanted} {input_buffer_to_pin 0 output_buffer_to_pin 1 port_buffer_to_port 2} {
    set values {}
    foreach entry $placements {
        if {[lindex $entry 0] in $wanted} {
            lappend values [pin_distance $entry]
        }
    }
    set values [lsort -real $values]
    puts $report [format "%-24s median %.1f um, largest %.1f um" $label \
        [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
}
close $report
puts [exec cat $build_dir/pin_buffers.rpt]

save_stage pin_buffers
