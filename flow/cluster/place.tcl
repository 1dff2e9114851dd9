# ---------------------------------------------------------------------
# place.tcl    Cluster placement, scan stitching and timing repair
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common gate.tcl]
source [file join [file dirname [info script]] strips.tcl]

load_stage pin_buffers

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Strip regions. Left free, the placer split the egress merge and the
# configuration unit across the engine column, and far more nets crossed
# the channels than they have tracks. Each unit is held in its strip, and
# the unnamed cells go with the side that they connect to.
set block [ord::get_db_block]
set engine_width [ord::dbu_to_microns [[[ord::get_db] findMaster esp_engine] getWidth]]
set engine_west [engine_column_west $block $east_strip_width]
set engine_east [expr {$engine_west + $engine_width}]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set sides [strip_sides $block [unit_side_patterns $west_units $east_units] \
    [port_sides $west_pin_pattern $east_pin_pattern $east_scan_ports] $side_fanout_limit]
strip_regions $block $sides [dict create west_strip [list 0 $engine_west] east_strip [list $engine_east $die_width]] \
    $strip_band_rows $row_height
set planned_crossing [llength [crossing_nets $block [ord::microns_to_dbu $engine_west] [ord::microns_to_dbu $engine_east] $sides]]
puts "strips: $planned_crossing nets join the two sides"

# First placement, for the chain order. A density target of 0.70 spread
# the west logic column until paths of the egress merge missed by 1.37 ns,
# so the target is 0.85.
set density [setting PLACE_DENSITY 0.85]
global_placement -density $density

# Reset synchronizer beside the rst_n pin. Left to the placer its second
# stage stood 2 mm from the first, in the east strip. Both stages and the
# test bypass (the cell fed by both rst_n and the second stage) go into a
# row two rows above the pin and stay fixed through the next placement.
set reset_net [[$block findBTerm rst_n] getNet]
set stages [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap inst [$block getInsts] {
    if {![string match $synchronizer_pattern [$inst getName]] || [$inst findITerm Q] eq "NULL"} continue
    set inst
}]]
set stage_outputs [lmap inst $stages {[$inst findITerm Q] getNet}]
set bypass {}
foreach iterm [$reset_net getITerms] {
    set inst [$iterm getInst]
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] in $stage_outputs && $inst ni $stages} {
            lappend bypass $inst
        }
    }
}
set pin_box [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
set target_y [expr {[$pin_box yMax] + 2 * [ord::microns_to_dbu 3.78]}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $target_y && [$box yMax] > $target_y && [$box xMin] <= [$pin_box xMin] && [$box xMax] > [$pin_box xMax]} {
        set reset_row $row
    }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set x [expr {[$pin_box xMin] / $site_width * $site_width}]
set reset_cells [concat $stages [lsort -unique $bypass]]
foreach inst $reset_cells {
    $inst setOrient [$reset_row getOrient]
    $inst setLocation $x [[$reset_row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] + $site_width}]
}
puts "reset synchronizer: [llength $reset_cells] cells beside rst_n"

# Four chains of equal length: chains 0 and 1 and the start of chain 2 in
# the west strip, the rest of chain 2 and chain 3 in the east strip. Each
# part is threaded in its own serpentine. The reset synchronizer heads
# chain 0, first stage first.
set column_middle [ord::microns_to_dbu [expr {$engine_west + $engine_width / 2}]]
set west {}
set east {}
set synchronizer {}
foreach inst [scan_flops $block] {
    if {[string match $synchronizer_pattern [$inst getName]]} {
        lappend synchronizer $inst
    } elseif {[lindex [$inst getLocation] 0] < $column_middle} {
        lappend west $inst
    } else {
        lappend east $inst
    }
}
set by_y {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}}
set flops [concat [lsort -command $by_y $west] [lsort -command $by_y $east]]
set length [expr {int(ceil(([llength $flops] + [llength $synchronizer]) / 4.0))}]
set report [open $build_dir/scan_chains.rpt w]
for {set index 0} {$index < 4} {incr index} {
    set start [expr {$index * $length - ($index > 0 ? [llength $synchronizer] : 0)}]
    set end [expr {($index + 1) * $length - [llength $synchronizer] - 1}]
    set chain {}
    set west_part {}
    set east_part {}
    foreach inst [lrange $flops $start $end] {
        if {$start + [llength $west_part] < [llength $west]} {
            lappend west_part $inst
        } else {
            lappend east_part $inst
        }
    }
    foreach part [list $west_part $east_part] {
        if {[llength $part] > 0} {
            set chain [concat $chain [serpentine $part 20]]
        }
    }
    if {$index == 0} {
        set chain [concat [synchronizer_order $synchronizer] $chain]
    }
    stitch_chain $block $index $chain $report
}
close $report

# Timing-driven placement with the chains in
global_placement -incremental -timing_driven -density $density
foreach inst $reset_cells {
    $inst setPlacementStatus PLACED
}
remove_strip_regions $block
estimate_parasitics -placement

# Design repair, with the scan enable tree
scan_enable_root
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1
detailed_placement
check_placement

# Supply pins of the cells added since the grid, such as chain end buffers
global_connect

# Reports
set crossing [crossing_nets $block [ord::microns_to_dbu $engine_west] [ord::microns_to_dbu $engine_east]]
set record [open $build_dir/crossing.rpt w]
puts $record "planned_nets         $planned_crossing"
puts $record "placed_nets          [llength $crossing]"
foreach net $crossing {
    puts $record "net [$net getName]"
}
close $record
puts "strips: [llength $crossing] nets cross the engine column after placement"

estimate_parasitics -placement
set timing [open $build_dir/place_timing.rpt w]
puts $timing "worst setup slack [format %.3f [sta::worst_slack -max]] ns"
puts $timing "total negative slack [format %.3f [sta::total_negative_slack -max]] ns"
close $timing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end >> $build_dir/place_timing.rpt
report_checks -path_delay max -fields {slew cap input_pins} -digits 3 >> $build_dir/place_timing.rpt
report_design_area

# Constraints, legality, supplies and slack
stage_gate place

save_stage place
