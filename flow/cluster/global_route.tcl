# ---------------------------------------------------------------------
# global_route.tcl    Cluster global route and channel use
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common global_route.tcl]

load_stage place

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_routing_adjustments TopMetal1 $routing_adjustments

# Channels between the engines
set block [ord::get_db_block]
set engines [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
    [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "esp_engine"} continue
        set inst
    }]]
set cut_x [[[lindex $engines 0] getBBox] xCenter]
set channels {}
for {set position 1} {$position < [llength $engines]} {incr position} {
    lappend channels [list [[[lindex $engines [expr {$position - 1}]] getBBox] yMax] \
                           [[[lindex $engines $position] getBBox] yMin]]
}

run_global_route

# Channel use. The engines block every signal layer, so a net that joins
# the strips runs along one channel on Metal3 or Metal5. Each channel is
# cut at the middle of the engine column, and the nets whose guides cross
# that line are counted against the channel's tracks.
array set crossing {}
set over_engines {}
foreach net [$block getNets] {
    set bands {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box xMin] > $cut_x || [$box xMax] < $cut_x} {
            continue
        }
        set band engine
        foreach channel $channels position {1 2 3} {
            if {[$box yMax] > [lindex $channel 0] && [$box yMin] < [lindex $channel 1]} {
                set band $position
            }
        }
        if {$band ni $bands} {
            lappend bands $band
        }
    }
    foreach band $bands {
        if {$band eq "engine"} {
            lappend over_engines [$net getName]
        } else {
            incr crossing($band)
        }
    }
}
set record [open $build_dir/channels.rpt w]
foreach channel $channels position {1 2 3} {
    lassign $channel low high
    set tracks 0
    set usable 0.0
    foreach {layer_name adjustment} [list Metal3 [lindex $routing_adjustments 1] Metal5 [lindex $routing_adjustments 2]] {
        set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
        set count [llength [lmap y [$grid getGridY] {
            if {$y <= $low || $y >= $high} continue
            set y
        }]]
        incr tracks $count
        set usable [expr {$usable + $count * (1.0 - $adjustment)}]
    }
    set nets [expr {[info exists crossing($position)] ? $crossing($position) : 0}]
    puts $record [format "channel %d  y %9.2f to %9.2f  tracks %4d  usable %6.1f  nets %4d  use %6.1f%%" \
        $position [ord::dbu_to_microns $low] [ord::dbu_to_microns $high] $tracks $usable $nets \
        [expr {100.0 * $nets / max(1.0, $usable)}]]
}
puts $record "over_engines [llength $over_engines] [lrange $over_engines 0 9]"
close $record
puts "global_route: [llength $over_engines] nets routed over the engines"

estimate_parasitics -global_routing
set timing [open $build_dir/global_route_timing.rpt w]
puts $timing "worst setup slack [format %.3f [sta::worst_slack -max]] ns"
puts $timing "total negative slack [format %.3f [sta::total_negative_slack -max]] ns"
close $timing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end >> $build_dir/global_route_timing.rpt
report_checks -path_delay max -fields {slew cap} -digits 3 >> $build_dir/global_route_timing.rpt

save_stage global_route
set die [[ord::get_db_block] getDieArea]
draw_congestion_map [list [expr {[ord::dbu_to_microns [$die xMax]] - $keepout_width}] \
    [expr {[ord::dbu_to_microns [$die yMax]] - $keepout_height}] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
