# ---------------------------------------------------------------------
# metal.tcl    Metal fix on a routed level's spare cells
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] gate.tcl]
source [file join [file dirname [info script]] timing_report.tcl]

set ::clock_tree_built 1
read_db [setting METAL_START $build_dir/start.odb]
read_sdc $sdc_file
set_kit_rc
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-$metal_top_layer -clock Metal2-$metal_top_layer

set block [ord::get_db_block]

# Every cell with its place and master, and every net with its wires, to
# show afterwards that only connections and wires changed
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] \
                                              [$inst getOrient] [$inst getPlacementStatus]]
}
set start_net_count [llength [$block getNets]]

proc pin_of {block cell pin} {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
        error "metal: no cell $cell"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal: $cell has no pin $pin"
    }
    return $iterm
}

# =====================================================================
# Connections
# =====================================================================

# Each edit names the pin, the net that it joins and the net that it
# leaves, which must be the one that it is on, so that an edit list made
# from another layout stops here.
set touched [dict create]
set new_nets 0
set edits 0
global_route -start_incremental
set handle [open [setting METAL_EDITS $build_dir/metal_edits.txt]]
foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    lassign $line kind cell pin net_name old_name
    set iterm [pin_of $block $cell $pin]
    set current [$iterm getNet]
    set current_name [expr {$current eq "NULL" ? "-" : [$current getName]}]
    if {$current_name ne $old_name} {
        error "metal: $cell/$pin is on $current_name, not on $old_name"
    }
    set net [$block findNet $net_name]
    switch -- $kind {
        drive {
            if {$net ne "NULL"} {
                error "metal: net $net_name is already in the database"
            }
            set net [odb::dbNet_create $block $net_name]
            incr new_nets
        }
        connect - move {
            if {$net eq "NULL"} {
                error "metal: no net $net_name"
            }
        }
        default {
            error "metal: unknown edit $kind"
        }
    }
    if {$current ne "NULL"} {
        $iterm disconnect
        dict set touched $current_name 1
    }
    $iterm connect $net
    dict set touched $net_name 1
    incr edits
}
close $handle
puts "metal: $edits edits, $new_nets new nets, [dict size $touched] nets touched"

# The touched nets lose their wires, so that the router routes them
# again. Tie nets that lost loads are among them, and their tie cells stay.
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# =====================================================================
# Routing of the touched nets
# =====================================================================

# A pin that breaks an antenna rule takes the free diode of the spare
# cluster nearest that pin, connected in metal like the gates, and the
# router runs again, up to three rounds. No cell is added. The pins come
# from the open OpenROAD's check of a DEF of the stage, which found a
# violation that the router's own check passed (run C21). A diode is free
# only while its pin is on its tie net.
set diodes {}
set handle [open [setting METAL_SPARES $build_dir/spares.txt]]
foreach line [split [read $handle] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 2] eq "sg13g2_antennanp"} {
        lappend diodes [lindex $words 1]
    }
}
close $handle

proc openroad_antenna_pins {tag} {
    write_def $::build_dir/metal_$tag.def
    set ::env(ANTENNA_LEFS) [join $::lef_files " "]
    set ::env(ANTENNA_DEF) $::build_dir/metal_$tag.def
    set ::env(ANTENNA_REPORT) $::build_dir/metal_antenna_$tag.rpt
    set ::env(ANTENNA_PINS) $::build_dir/metal_antenna_$tag.txt
    exec openroad -no_init -exit $::project_root/flow/common/antenna_check.tcl >@ stdout 2>@ stderr
    set handle [open $::env(ANTENNA_PINS) r]
    set pins [split [string trim [read $handle]] "\n"]
    close $handle
    return [lsearch -all -inline -not -exact $pins ""]
}

global_route -end_incremental
set diodes_used {}
foreach round {0 1 2 3} {
    if {$round > 0} {
        set router_count [check_antennas -report_file $build_dir/metal_router_antenna_$round.rpt]
        set pins [openroad_antenna_pins $round]
        if {$router_count == 0 && [llength $pins] == 0} {
            break
        }
        if {[llength $pins] == 0} {
            error "metal: the router's check finds $router_count antenna violations that OpenROAD's does not locate"
        }
        if {$round == 3} {
            error "metal: antenna violations remain after two rounds of spare diodes"
        }
        global_route -start_incremental
        foreach entry $pins {
            lassign $entry net_name pin_name
            if {![dict exists $touched $net_name]} {
                error "metal: antenna violation on $net_name, which the fix did not touch"
            }
            set net [$block findNet $net_name]
            set split_at [string last / $pin_name]
            set gate_pin [pin_of $block [string range $pin_name 0 [expr {$split_at - 1}]] \
                              [string range $pin_name [expr {$split_at + 1}] end]]
            lassign [$gate_pin getAvgXY] found x y
            set best {}
            set best_distance 1e12
            foreach name $diodes {
                set iterm [pin_of $block $name A]
                if {$name in $diodes_used || ![string match spare_*_low_* [[$iterm getNet] getName]]} {
                    continue
                }
                lassign [$iterm getAvgXY] found diode_x diode_y
                set distance [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
                if {$distance < $best_distance} {
                    set best $name
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                error "metal: no free spare diode left for $pin_name"
            }
            set iterm [pin_of $block $best A]
            set tie [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
            lappend diodes_used $best
            foreach changed [list $net $tie] {
                if {[$changed getWire] ne "NULL"} {
                    odb::dbWire_destroy [$changed getWire]
                }
                dict set touched [$changed getName] 1
            }
            set microns [expr {$best_distance / double([$block getDbUnitsPerMicron])}]
            puts "metal: $pin_name on $net_name takes spare diode $best, [format %.1f $microns] um away"
        }
        global_route -end_incremental
    }
    detailed_route \
        -output_drc $build_dir/metal_drc.rpt \
        -bottom_routing_layer Metal1 \
        -top_routing_layer $metal_top_layer \
        -verbose 1
}

global_connect
check_placement
check_antennas -report_file $build_dir/metal_antenna.rpt
route_reports_clean [list $build_dir/metal_drc.rpt $build_dir/metal_antenna.rpt]

# =====================================================================
# Changes against the start database
# =====================================================================

# No cell may be added, removed, moved, turned or given another master,
# fill included, so that every base layer stays as it was.
set changed {}
dict for {name entry} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "metal: cell $name was removed"
    }
    set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient] [$inst getPlacementStatus]]
    if {$now ne $entry} {
        lappend changed $name
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    error "metal: [expr {[llength [$block getInsts]] - [dict size $start_cells]}] cells added"
}
if {[llength $changed]} {
    error "metal: [llength $changed] cells changed place or master, such as [lindex $changed 0]"
}
set report [open $build_dir/metal_changes.rpt w]
puts $report [format "%-20s %d" edits $edits]
puts $report [format "%-20s %d" nets_added $new_nets]
puts $report [format "%-20s %d" nets_touched [dict size $touched]]
puts $report [format "%-20s %d" diodes_used [llength $diodes_used]]
puts $report [format "%-20s %d" cells_changed [llength $changed]]
close $report

# =====================================================================
# Reports
# =====================================================================

extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build_dir/metal_extracted.spef
read_spef $build_dir/metal_extracted.spef
write_timing_figures $build_dir/metal_timing.rpt

stage_gate metal

save_stage metal
