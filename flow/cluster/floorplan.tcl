# ---------------------------------------------------------------------
# floorplan.tcl    Cluster outline from the engine height
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] strips.tcl]

read_verilog $netlist_file
link_design $design
read_sdc $sdc_file
set_kit_rc

# West strip: the turned SRAMs against the die edge, then a logic column
# that holds the west units at the start utilization, then the engine halo
set engine_master [[ord::get_db] findMaster esp_engine]
set engine_height [ord::dbu_to_microns [$engine_master getHeight]]
set engine_width  [ord::dbu_to_microns [$engine_master getWidth]]
set block [ord::get_db_block]
set sides [strip_sides $block [unit_side_patterns $west_units $east_units] \
    [port_sides $west_pin_pattern $east_pin_pattern $east_scan_ports] $side_fanout_limit]
set areas [side_areas $block $sides]
set sram_depth [ord::dbu_to_microns [[[ord::get_db] findMaster $west_srams] getHeight]]
set sram_column [expr {2 * $site_width + $sram_depth + $macro_halo}]

# Channels: the fewest whole rows that reach the floor. Four engines and
# three channels set the height, and the west strip takes what the die
# ceiling leaves of the width, on the site grid.
set channel_rows [expr {int(ceil($channel_floor / $row_height))}]
set channel_width [expr {$channel_rows * $row_height}]
set die_height [expr {round(100 * (4 * $engine_height + 3 * $channel_width)) / 100.0}]
set engine_west [expr {$site_width * floor(($die_area_limit * 1e6 / $die_height - $engine_width - $east_strip_width) / $site_width)}]
set die_width [expr {$engine_west + $engine_width + $east_strip_width}]
set logic_width [expr {$engine_west - $sram_column - $macro_halo}]
if {$channel_width > $channel_limit} {
    error "floorplan: channels of $channel_width um exceed $channel_limit um"
}
if {[dict get $areas -1] > $target_utilization * $logic_width * $die_height} {
    error [format "floorplan: the west cells need %.0f um of logic column at %.0f%%, the ceiling leaves %.0f um" \
        [expr {[dict get $areas -1] / ($target_utilization * $die_height)}] [expr {100 * $target_utilization}] $logic_width]
}
puts [format "outline: engine %.2f x %.2f um, west cells %.0f um2, east cells %.0f um2, channels %.2f um, die %.2f x %.2f um (%.3f mm2)" \
    $engine_width $engine_height [dict get $areas -1] [dict get $areas 1] $channel_width $die_width $die_height \
    [expr {$die_width * $die_height / 1e6}]]

# The core is the die but for two sites on the west and east edges, so
# that the engines and SRAM columns stand against the die edges while no
# cell rail reaches an edge, where it would become a supply pin.
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list [expr {2 * $site_width}] 0 [expr {$die_width - 2 * $site_width}] $die_height] \
    -site CoreSite

# Routing tracks on the cell grid
make_tracks Metal1    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal2    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal3    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal4    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal5    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Keep-out: no cells, and no wires on any signal layer
set keepout [list [expr {$die_width - $keepout_width}] [expr {$die_height - $keepout_height}] $die_width $die_height]
create_blockage -region $keepout
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer {*}[lmap corner $keepout {ord::microns_to_dbu $corner}]
}

set record [open $build_dir/floorplan.rpt w]
puts $record [format "die_um               %.2f %.2f" $die_width $die_height]
puts $record [format "die_area_mm2         %.3f" [expr {$die_width * $die_height / 1e6}]]
puts $record [format "engine_column_um     %.2f %.2f" $engine_west [expr {$engine_west + $engine_width}]]
puts $record [format "west_cells_um2       %.1f" [dict get $areas -1]]
puts $record [format "east_cells_um2       %.1f" [dict get $areas 1]]
puts $record [format "logic_column_um      %.2f" $logic_width]
puts $record [format "channel_um           %.2f" $channel_width]
puts $record [format "engine_um            %.2f %.2f" $engine_width $engine_height]
puts $record [format "keepout_um           %.2f %.2f %.2f %.2f" {*}$keepout]
close $record

save_stage floorplan
