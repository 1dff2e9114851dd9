# ---------------------------------------------------------------------
# check_floorplan.tcl    Floorplan and scan targets of one level
# ---------------------------------------------------------------------

set project_root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set level      [setting CHECK_LEVEL esp_engine]
set layout_dir [setting LAYOUT_DIR $project_root/build/layout/$level]
set views_dir  [setting BLOCK_VIEWS_DIR $project_root/build/layout]
set flow_dir   [setting FLOW_DIR $project_root/flow]

# =====================================================================
# Targets
# =====================================================================

set utilization_target   62.0
set utilization_margin   1.0
set engine_keepout_reach 400.0
set keepout_size         {500.0 400.0}
set die_area_limit       6.72
set channel_limit        40.0
set east_strip_width     500.0
set crossing_track_share 0.65
set chains_per_level     4
set scan_fanout_limit    8
set wide_line            5.0
set wide_line_spacing    5.0
set wide_line_run        50.0

# Macro orientation and the edge that its pins face, by master
set engine_macros {
    RM_IHPSG13_2P_256x32_c2_bm_bist  {R0   south north}
    RM_IHPSG13_1P_64x64_c2_bm_bist   {MX   north south}
}
set cluster_macros {
    RM_IHPSG13_1P_512x64_c2_bm_bist  {R90  east}
}

# Units held in each strip of the top
set strip_units {
    west {u_dispatch u_config u_sa_table u_lifetime u_egress u_reset_sync}
    east {u_replay u_lane_arb}
}

# Pin sides, by port pattern
set engine_sides {
    west  {pkt_* out_* fill_* life_* clk rst_n scan_* test_mode}
    east  {seq_* job_* cpl_*}
}
set cluster_sides {
    west  {ing_* egr_*}
    east  {job* cpl*}
    south {clk rst_n scan_* test_mode}
}

# Signal and supply layers
set engine_layers {
    signal_top  Metal5
    supply_pins {TopMetal1}
    grid        {Metal1 Metal5 TopMetal1}
}
set cluster_layers {
    signal_top  TopMetal1
    supply_pins {TopMetal2}
    grid        {Metal1 TopMetal1 TopMetal2}
}

# =====================================================================
# Results
# =====================================================================

set failures 0
proc result {ok item detail} {
    if {$ok} {
        puts [format "PASS  %-28s %s" $item $detail]
    } else {
        puts [format "FAIL  %-28s %s" $item $detail]
        incr ::failures
    }
}

# A miss that signoff/pending lists under its key stays open, not failed
proc pending_keys {} {
    set path [setting PENDING_FILE $::project_root/signoff/pending]
    if {![file readable $path]} {
        result 0 "pending list" "cannot read $path"
        return {}
    }
    set handle [open $path r]
    set keys {}
    foreach line [split [read $handle] \n] {
        if {[string trim $line] ne "" && ![string match #* [string trim $line]]} {
            lappend keys [lindex [split [string trim $line]] 0]
        }
    }
    close $handle
    return $keys
}

proc result_or_open {ok item detail key} {
    if {!$ok && $key in [pending_keys]} {
        puts [format "OPEN  %-28s %s; listed in signoff/pending as %s" $item $detail $key]
        return
    }
    result $ok $item $detail
}

proc finish {} {
    puts "check_floorplan $::level: $::failures failed"
    exit [expr {$::failures > 0 ? 1 : 0}]
}

# =====================================================================
# Views
# =====================================================================

set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set lef_files [list $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
foreach master [glob -tails -directory $kit_ref/sg13g2_sram/lef RM_IHPSG13_*_c2_bm_bist.lef] {
    lappend lef_files $kit_ref/sg13g2_sram/lef/$master
}
if {$level eq "esp_cluster"} {
    lappend lef_files $views_dir/esp_engine/esp_engine.lef
}

# Each stage gets a database of its own.
proc load_def {stage} {
    set file_name $::layout_dir/$stage.def
    if {![file readable $file_name]} {
        result 0 "read $stage" "$file_name is missing"
        finish
    }
    set db [odb::dbDatabase_create]
    foreach lef $::lef_files {
        if {![file readable $lef]} {
            result 0 "read views" "$lef is missing"
            finish
        }
        odb::read_lef $db $lef
    }
    return [[odb::read_def [$db getTech] $file_name] getBlock]
}
set macros_block [load_def macros]
set place_block  [load_def place]

set dbu [$place_block getDbUnitsPerMicron]
proc um {value} {
    expr {$value / double($::dbu)}
}
proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc covers {outer inner} {
    set grid 0.001
    expr {[lindex $outer 0] <= [lindex $inner 0] + $grid && [lindex $outer 1] <= [lindex $inner 1] + $grid &&
          [lindex $outer 2] >= [lindex $inner 2] - $grid && [lindex $outer 3] >= [lindex $inner 3] - $grid}
}

# A bad case edits the loaded design here, to show that the check fails.
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}

set die [box_um [$place_block getDieArea]]
lassign $die die_west die_south die_east die_north

# =====================================================================
# Utilization at the floorplan
# =====================================================================

set row_area 0.0
foreach row [$macros_block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
foreach inst [$macros_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set utilization [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 100.0}]
result_or_open [expr {abs($utilization - $utilization_target) <= $utilization_margin}] utilization \
    [format "%.2f%% of the rows left by macros, halos and the keep-out, target %.1f%% +- %.1f" \
        $utilization $utilization_target $utilization_margin] utilization_$level

# =====================================================================
# Macros: orientation, rows and pin edges
# =====================================================================

proc pin_edge {inst} {
    set box [$inst getBBox]
    set x_sum 0.0
    set y_sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        foreach shape [$iterm getGeometries] {
            set pin_box [lindex $shape 1]
            set x_sum [expr {$x_sum + [$pin_box xCenter]}]
            set y_sum [expr {$y_sum + [$pin_box yCenter]}]
            incr count
        }
    }
    if {$count == 0} {
        return none
    }
    set x [expr {$x_sum / $count}]
    set y [expr {$y_sum / $count}]
    set distances [dict create \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
        west  [expr {$x - [$box xMin]}] east  [expr {[$box xMax] - $x}]]
    return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

proc instances_of {block master_name} {
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set inst
    }]
}

proc check_macro {inst orientation edge} {
    set found_orientation [$inst getOrient]
    set found_edge [pin_edge $inst]
    result [expr {$found_orientation eq $orientation && $found_edge eq $edge}] "macro [$inst getName]" \
        "$found_orientation, pins face $found_edge; plan $orientation, pins $edge"
}

if {$level eq "esp_engine"} {
    # Header buffer row on the north edge, SA cache row on the south edge
    dict for {master plan} $engine_macros {
        lassign $plan orientation edge row_edge
        foreach inst [instances_of $place_block $master] {
            check_macro $inst $orientation $edge
            lassign [box_um [$inst getBBox]] west south east north
            set gap [expr {$row_edge eq "north" ? $die_north - $north : $south - $die_south}]
            result [expr {$gap <= 10.0}] "row [$inst getName]" [format "%.2f um from the %s die edge" $gap $row_edge]
        }
    }
} else {
    # Engine column, R0 and MX in turn, with plain channels, and the east
    # strip as wide as the keep-out
    set previous_north ""
    set channels {}
    set first [$place_block findInst u_engine0]
    set engine_column_west [expr {$first eq "NULL" ? 0.0 : [lindex [box_um [$first getBBox]] 0]}]
    set column_east $engine_column_west
    for {set position 0} {$position < 4} {incr position} {
        set inst [$place_block findInst u_engine$position]
        if {$inst eq "NULL"} {
            result 0 "engine u_engine$position" "not in the layout"
            continue
        }
        set orientation [lindex {R0 MX R0 MX} $position]
        lassign [box_um [$inst getBBox]] west south east north
        set detail "[$inst getOrient] at x [format %.2f $west], east strip [format %.2f [expr {$die_east - $east}]] um; plan $orientation, $east_strip_width um"
        set ok [expr {[$inst getOrient] eq $orientation && abs($west - $engine_column_west) < 0.01 &&
                      abs($die_east - $east - $east_strip_width) < 0.01}]
        if {$previous_north ne ""} {
            set channel [expr {$south - $previous_north}]
            lappend channels [list $previous_north $south]
            append detail [format ", channel %.2f um" $channel]
            set ok [expr {$ok && $channel > 0.0 && $channel <= $channel_limit}]
        }
        result $ok "engine u_engine$position" $detail
        set previous_north $north
        set column_east $east
    }
    set widths [lmap channel $channels {format %.2f [expr {[lindex $channel 1] - [lindex $channel 0]}]}]
    result [expr {[llength [lsort -unique $widths]] == 1}] "channel widths" "$widths um, at most $channel_limit um"

    # Plain channels: no row between the engines
    set channel_rows 0
    foreach row [$place_block getRows] {
        set box [box_um [$row getBBox]]
        foreach channel $channels {
            if {[overlaps $box [list $engine_column_west [lindex $channel 0] $column_east [lindex $channel 1]]]} {
                incr channel_rows
            }
        }
    }
    result [expr {$channel_rows == 0}] "channel rows" "$channel_rows rows in the channels"

    set die_area [expr {($die_east - $die_west) * ($die_north - $die_south) / 1e6}]
    result_or_open [expr {$die_area <= $die_area_limit}] "die area" \
        [format "%.2f x %.2f um, %.3f mm2, at most %.2f mm2" [expr {$die_east - $die_west}] [expr {$die_north - $die_south}] $die_area $die_area_limit] \
        esp_cluster:goals:die_area_um2

    # West column against the die edge, pins east
    dict for {master plan} $cluster_macros {
        lassign $plan orientation edge
        foreach inst [instances_of $place_block $master] {
            check_macro $inst $orientation $edge
            set west [lindex [box_um [$inst getBBox]] 0]
            result [expr {$west - $die_west <= 10.0}] "column [$inst getName]" [format "%.2f um from the west die edge" $west]
        }
    }

    # Replay banks: the inner column faces the outer one across the bank logic
    set replay [instances_of $place_block RM_IHPSG13_1P_256x64_c2_bm_bist]
    set middle [expr {[tcl::mathfunc::min {*}[lmap inst $replay {lindex [box_um [$inst getBBox]] 0}]] + 150.0}]
    foreach inst $replay {
        if {[lindex [box_um [$inst getBBox]] 0] < $middle} {
            check_macro $inst R90 east
        } else {
            check_macro $inst R270 west
        }
    }
}

# =====================================================================
# Keep-out
# =====================================================================

if {$level eq "esp_cluster"} {
    lassign $keepout_size keepout_width keepout_height
    set keepout [list [expr {$die_east - $keepout_width}] [expr {$die_north - $keepout_height}] $die_east $die_north]

    set inside {}
    foreach inst [$place_block getInsts] {
        if {[overlaps [box_um [$inst getBBox]] $keepout]} {
            lappend inside [$inst getName]
        }
    }
    result [expr {[llength $inside] == 0}] "keep-out cells" "[llength $inside] instances inside [lrange $inside 0 4]"

    set covered 0
    foreach blockage [$place_block getBlockages] {
        if {[covers [box_um [$blockage getBBox]] $keepout] && ![$blockage isSoft]} {
            set covered 1
        }
    }
    result $covered "keep-out placement" "hard placement blockage over the keep-out"

    set blocked {}
    foreach obstruction [$place_block getObstructions] {
        if {[covers [box_um [$obstruction getBBox]] $keepout]} {
            lappend blocked [[[$obstruction getBBox] getTechLayer] getName]
        }
    }
    set open_layers {}
    foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        if {$layer_name ni $blocked} {
            lappend open_layers $layer_name
        }
    }
    result [expr {[llength $open_layers] == 0}] "keep-out routing" "signal layers without a blockage: [expr {[llength $open_layers] ? $open_layers : {none}}]"

    set pins_inside {}
    foreach bterm [$place_block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set grid_pin [expr {[$bterm getSigType] in {POWER GROUND} && [[$box getTechLayer] getName] eq "TopMetal2"}]
                if {!$grid_pin && [overlaps [box_um $box] $keepout]} {
                    lappend pins_inside [$bterm getName]
                }
            }
        }
    }
    result [expr {[llength $pins_inside] == 0}] "keep-out pins" "[llength $pins_inside] pins inside other than TopMetal2 supply [lrange $pins_inside 0 4]"

    set wires_inside {}
    foreach net [$place_block getNets] {
        set kind [$net getSigType]
        if {$kind in {POWER GROUND}} {
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {![overlaps [box_um $sbox] $keepout]} {
                        continue
                    }
                    if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal2"} {
                        lappend wires_inside "[$net getName] [expr {[$sbox isVia] ? {via} : [[$sbox getTechLayer] getName]}]"
                    }
                }
            }
        } elseif {[$net getWire] ne "NULL" && [overlaps [box_um [[$net getWire] getBBox]] $keepout]} {
            lappend wires_inside [$net getName]
        }
    }
    result [expr {[llength $wires_inside] == 0}] "keep-out wires" "[llength $wires_inside] wires other than TopMetal2 straps [lrange $wires_inside 0 3]"

    # Engine pins that the top reaches must stay clear of the keep-out
    set engine_pins_inside {}
    for {set position 0} {$position < 4} {incr position} {
        set inst [$place_block findInst u_engine$position]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            foreach shape [$iterm getGeometries] {
                if {[overlaps [box_um [lindex $shape 1]] $keepout] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                    lappend engine_pins_inside u_engine$position/[[$iterm getMTerm] getName]
                }
            }
        }
    }
    result [expr {[llength $engine_pins_inside] == 0}] "keep-out engine pins" \
        "[llength $engine_pins_inside] engine pins inside [lrange $engine_pins_inside 0 4]"
}

# =====================================================================
# Strips
# =====================================================================

# Every cell of a strip unit stands on its side of the engine column, and
# the nets that join the strips fit the channels' horizontal tracks.
if {$level eq "esp_cluster"} {
    set strays {}
    foreach inst [$place_block getInsts] {
        set unit [lindex [split [$inst getName] .] 0]
        set x [lindex [box_um [$inst getBBox]] 0]
        if {($unit in [dict get $strip_units west] && $x >= $engine_column_west) ||
            ($unit in [dict get $strip_units east] && $x < $column_east)} {
            lappend strays [$inst getName]
        }
    }
    result [expr {[llength $strays] == 0}] "strip units" "[llength $strays] unit cells off their strip [lrange $strays 0 3]"

    set tracks 0
    foreach layer_name {Metal3 Metal5} {
        set grid [$place_block findTrackGrid [[[$place_block getDb] getTech] findLayer $layer_name]]
        foreach y [$grid getGridY] {
            foreach channel $channels {
                if {[um $y] > [lindex $channel 0] && [um $y] < [lindex $channel 1]} {
                    incr tracks
                }
            }
        }
    }
    set crossing 0
    foreach net [$place_block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set west 0
        set east 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq "esp_engine"} {
                continue
            }
            set x [lindex [box_um [[$iterm getInst] getBBox]] 0]
            if {$x < $engine_column_west} {
                set west 1
            } elseif {$x >= $column_east} {
                set east 1
            }
        }
        foreach bterm [$net getBTerms] {
            set x [lindex [box_um [[lindex [$bterm getBPins] 0] getBBox]] 0]
            if {$x < $engine_column_west} {
                set west 1
            } elseif {$x >= $column_east} {
                set east 1
            }
        }
        incr crossing [expr {$west && $east}]
    }
    set budget [expr {int($crossing_track_share * $tracks)}]
    result [expr {$tracks > 0 && $crossing <= $budget}] "channel crossing" \
        "$crossing nets join the strips, budget $budget of $tracks channel tracks on Metal3 and Metal5"
}

# =====================================================================
# Pin sides
# =====================================================================

# Engine west pins lie between the SRAM rows, east pins above the lowest
# 400 um, which the keep-out covers in the mirrored top engine.
if {$level eq "esp_engine"} {
    set sides $engine_sides
    set south_row 0.0
    set north_row $die_north
    foreach inst [$place_block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        lassign [box_um [$inst getBBox]] west south east north
        if {$south - $die_south < ($die_north - $die_south) / 2} {
            set south_row [expr {max($south_row, $north)}]
        } else {
            set north_row [expr {min($north_row, $south)}]
        }
    }
    set bands [dict create west [list $south_row $north_row] east [list [expr {$die_south + $engine_keepout_reach}] $die_north]]
} else {
    set sides $cluster_sides
    set bands [dict create west [list $die_south $die_north] east [list $die_south $die_north] south [list $die_west $die_east]]
}

set misplaced {}
set unmatched {}
set signal_pins 0
foreach bterm [$place_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set name [$bterm getName]
    set side ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
        if {$side ne ""} {
            break
        }
    }
    if {$side eq ""} {
        lappend unmatched $name
        continue
    }
    lassign [dict get $bands $side] low high
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] west south east north
            switch $side {
                west  {set ok [expr {abs($west - $die_west) < 0.01 && $south >= $low && $north <= $high}]}
                east  {set ok [expr {abs($east - $die_east) < 0.01 && $south >= $low && $north <= $high}]}
                south {set ok [expr {abs($south - $die_south) < 0.01 && $west >= $low && $east <= $high}]}
            }
            if {!$ok} {
                lappend misplaced "$name ($side)"
            }
        }
    }
}
result [expr {[llength $unmatched] == 0}] "pin groups" "$signal_pins signal pins, [llength $unmatched] in no group [lrange $unmatched 0 4]"
result [expr {[llength $misplaced] == 0}] "pin sides" "[llength $misplaced] pins off their edge or band [lrange $misplaced 0 4]"

# =====================================================================
# Scan chains
# =====================================================================

proc net_of {block name} {
    set bterm [$block findBTerm $name]
    expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}
}

# Scan data loads of a net, through the buffers and inverters that repair
# put in
proc repeater_output {inst} {
    set master [[$inst getMaster] getName]
    foreach {pattern pin} {sg13g2_buf_* X sg13g2_dlygate* X sg13g2_inv_* Y} {
        if {[string match $pattern $master]} {
            return [[$inst findITerm $pin] getNet]
        }
    }
    return ""
}

proc scan_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
                lappend loads $inst
                continue
            }
            set next [repeater_output $inst]
            if {$next ne "" && $next ne "NULL"} {
                lappend nets $next
            }
        }
    }
    return $loads
}

proc reaches_port {net name} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $name} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set next [repeater_output [$iterm getInst]]
                if {$next ne "" && $next ne "NULL"} {
                    lappend nets $next
                }
            }
        }
    }
    return 0
}

proc reaches_pin {net target} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {$iterm eq $target} {
                return 1
            }
            if {[$iterm isInputSignal]} {
                set next [repeater_output [$iterm getInst]]
                if {$next ne ""} {
                    lappend nets $next
                }
            }
        }
    }
    return 0
}

# Follow a chain from its scan input to its scan output. A link that
# feeds two scan data pins leaves the chain open.
proc trace_chain {block index} {
    set net [net_of $block "scan_in\[$index\]"]
    set flops {}
    while {$net ne "NULL" && [llength $flops] < 1000000} {
        set loads [scan_loads $net]
        if {[llength $loads] == 0} {
            set state [expr {[reaches_port $net "scan_out\[$index\]"] ? "closed" : "open"}]
            return [list $state $flops]
        }
        if {[llength $loads] > 1} {
            return [list forked $flops]
        }
        lappend flops [lindex $loads 0]
        set net [[[lindex $loads 0] findITerm Q] getNet]
    }
    return [list open $flops]
}

set scan_flops 0
set plain_flops 0
foreach inst [$place_block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* $master]} {
        incr plain_flops
    }
}
result [expr {$plain_flops == 0}] "scan flops" "$scan_flops scan flops, $plain_flops flops without scan"

set chained {}
set closed_chains 0
for {set index 0} {$index < $chains_per_level} {incr index} {
    lassign [trace_chain $place_block $index] state flops
    set last [expr {[llength $flops] ? [[lindex $flops end] getName] : "none"}]
    set ok [expr {$state eq "closed" && [llength $flops] > 0}]
    if {$ok} {
        incr closed_chains
    }
    set detail "[llength $flops] flops, $state, last $last"
    if {$level eq "esp_cluster" && [string match u_reset_sync* $last]} {
        set ok 0
        append detail ", ends on the reset synchronizer"
    }
    result $ok "chain $index" $detail
    foreach inst $flops {
        lappend chained [$inst getName]
    }
}
set unique [llength [lsort -unique $chained]]
result [expr {$unique == [llength $chained] && $unique == $scan_flops}] "chain cover" \
    "$unique of $scan_flops scan flops in $closed_chains chains, [expr {[llength $chained] - $unique}] twice"

# The top passes each engine's chains straight between its pins.
if {$level eq "esp_cluster"} {
    set wrong {}
    for {set engine 0} {$engine < 4} {incr engine} {
        set inst [$place_block findInst u_engine$engine]
        for {set chain 0} {$chain < $chains_per_level} {incr chain} {
            set top_chain [expr {4 * $engine + 4 + $chain}]
            foreach {pin port} [list scan_in\[$chain\] scan_in\[$top_chain\] scan_out\[$chain\] scan_out\[$top_chain\]] {
                set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                    lappend wrong "u_engine$engine/$pin"
                    continue
                }
                if {[string match scan_in* $pin]} {
                    set ok [reaches_pin [net_of $place_block $port] $iterm]
                } else {
                    set ok [reaches_port [$iterm getNet] $port]
                }
                if {!$ok} {
                    lappend wrong "u_engine$engine/$pin"
                }
            }
        }
    }
    result [expr {[llength $wrong] == 0}] "engine chains" "[llength $wrong] engine scan pins not on their top pin [lrange $wrong 0 3]"
}

# Scan enable tree
set worst_fanout 0
set tree [list [net_of $place_block scan_en]]
set tree_nets 0
while {[llength $tree] > 0} {
    set net [lindex $tree 0]
    set tree [lrange $tree 1 end]
    if {$net eq "NULL"} {
        continue
    }
    incr tree_nets
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
            set next [repeater_output [$iterm getInst]]
            if {$next ne ""} {
                lappend tree $next
            }
        }
    }
    set worst_fanout [expr {max($worst_fanout, $loads)}]
}
result [expr {$worst_fanout <= $scan_fanout_limit && $tree_nets > 1}] "scan enable tree" \
    "$tree_nets nets, largest fanout $worst_fanout, at most $scan_fanout_limit"

# =====================================================================
# Routing layers
# =====================================================================

set layers [expr {$level eq "esp_engine" ? $engine_layers : $cluster_layers}]
set tech [[$place_block getDb] getTech]
set top_level [[$tech findLayer [dict get $layers signal_top]] getRoutingLevel]

# Flow settings: every set_routing_layers of the level stops at its top layer
set flow_folder $flow_dir/[expr {$level eq "esp_engine" ? "engine" : "cluster"}]
set settings {}
foreach script [glob -nocomplain $flow_folder/*.tcl] {
    set handle [open $script r]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*set_routing_layers\s.*-signal\s+\S+-(\S+)} $line -> highest]} {
            lappend settings [list [file tail $script] $highest]
        }
    }
    close $handle
}
set high_settings [lmap setting $settings {
    if {[[$tech findLayer [lindex $setting 1]] getRoutingLevel] <= $top_level} continue
    set setting
}]
result [expr {[llength $settings] > 0 && [llength $high_settings] == 0}] "flow routing layers" \
    "[llength $settings] settings, [llength $high_settings] above [dict get $layers signal_top] $high_settings"

set high_pins {}
set supply_off {}
foreach bterm [$place_block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ni [dict get $layers supply_pins]} {
                    lappend supply_off "[$bterm getName] $layer"
                }
            } elseif {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_pins "[$bterm getName] $layer"
            }
        }
    }
}
result [expr {[llength $high_pins] == 0}] "signal pin layers" "[llength $high_pins] pins above [dict get $layers signal_top] [lrange $high_pins 0 3]"
result [expr {[llength $supply_off] == 0}] "supply pin layers" "[llength $supply_off] supply pins off [dict get $layers supply_pins] [lrange $supply_off 0 3]"

set grid_off {}
set top_metal2 {}
foreach net [$place_block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [$sbox getWireShapeType] eq "DRCFILL"} {
                    continue
                }
                set layer [[$sbox getTechLayer] getName]
                if {$layer ni [dict get $layers grid]} {
                    lappend grid_off "[$net getName] $layer"
                }
                if {$layer eq "TopMetal2"} {
                    lappend top_metal2 [box_um $sbox]
                }
            }
        }
    }
}
result [expr {[llength [lsort -unique $grid_off]] == 0}] "grid layers" \
    "grid on [dict get $layers grid]; off it: [expr {[llength $grid_off] ? [lsort -unique $grid_off] : {none}}]"

# Signal wires, where the stage has any, from the DEF's net section
set handle [open $layout_dir/place.def r]
set text [read $handle]
close $handle
set start [string first "\nNETS " $text]
set section [string range $text $start [string first "\nEND NETS" $text $start]]
set high_wires 0
set wire_layers {}
foreach {match layer_name} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $section] {
    set layer [$tech findLayer $layer_name]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_wires
    }
    dict incr wire_layers $layer_name
}
result [expr {$high_wires == 0}] "signal wire layers" \
    "$high_wires segments above [dict get $layers signal_top]; layers used: [expr {[dict size $wire_layers] ? [dict keys $wire_layers] : {none yet}}]"
# TopMetal2 lines over 5 um wide keep 5 um where they run side by side
set close_pairs 0
foreach a $top_metal2 {
    lassign $a ax0 ay0 ax1 ay1
    set a_width [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
    foreach b $top_metal2 {
        if {$a eq $b} {
            continue
        }
        lassign $b bx0 by0 bx1 by1
        set b_width [expr {min($bx1 - $bx0, $by1 - $by0)}]
        if {max($a_width, $b_width) <= $wide_line} {
            continue
        }
        set run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
        if {$run > $wide_line_run && $gap >= 0 && $gap < $wide_line_spacing} {
            incr close_pairs
        }
    }
}
if {$level eq "esp_cluster"} {
    set widest [expr {[llength $top_metal2] ? [tcl::mathfunc::max {*}[lmap box $top_metal2 {
        expr {min([lindex $box 2] - [lindex $box 0], [lindex $box 3] - [lindex $box 1])}
    }]] : 0}]
    result [expr {[llength $top_metal2] > 0 && $close_pairs == 0}] "TopMetal2 spacing" \
        [format "%d straps, widest %.2f um, %d wide pairs closer than %.1f um" [llength $top_metal2] $widest $close_pairs $wide_line_spacing]
}

finish
