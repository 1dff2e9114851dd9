# ---------------------------------------------------------------------
# place.tcl    Cluster placement, scan stitching and timing repair
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

load_stage scan

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# First placement, for the chain order. The west logic column, about
# 200 um wide, holds the dispatcher, egress merge, configuration, SA table
# and lifetime logic. A density target of 0.70 spread it until paths of
# the egress merge missed by 1.37 ns, so the target is 0.85.
set density [setting PLACE_DENSITY 0.85]
global_placement -density $density

# Reset synchronizer beside the rst_n pin. Left to the placer its second
# stage stood 2 mm from the first, in the east strip. Both stages and the
# test bypass (the cell fed by both rst_n and the second stage) go into a
# row two rows above the pin and stay fixed through the next placement.
set block [ord::get_db_block]
set reset_net [[$block findBTerm rst_n] getNet]
set stages [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap inst [$block getInsts] {
    if {![string match $synchronizer_pattern [$inst getName]]} continue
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

# Chains 0 and 1 in the west strip, 2 and 3 in the east strip. The reset
# synchronizer heads chain 0, first stage first.
set column_middle [ord::microns_to_dbu [expr {$engine_west + [ord::dbu_to_microns [[[ord::get_db] findMaster esp_engine] getWidth]] / 2}]]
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
set report [open $build_dir/scan_chains.rpt w]
set index 0
foreach band [concat [split_by_y $west 2] [split_by_y $east 2]] {
    set chain [serpentine $band 20]
    if {$index == 0} {
        set chain [concat [synchronizer_order $synchronizer] $chain]
    }
    stitch_chain $block $index $chain $report
    incr index
}
close $report

# Timing-driven placement with the chains in
global_placement -incremental -timing_driven -density $density
foreach inst $reset_cells {
    $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

# Design repair, with the scan enable tree
scan_enable_root
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1
detailed_placement
check_placement

# Supply pins of the cells added since the grid, such as chain end buffers
global_connect

# Reports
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

save_stage place
