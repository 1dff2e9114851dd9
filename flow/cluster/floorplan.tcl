# ---------------------------------------------------------------------
# floorplan.tcl    Cluster outline from the engine height
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]

read_verilog $netlist_file
link_design $design
read_sdc $sdc_file
source $kit_platform/setRC.tcl

# Four engines and three channels set the height, in whole rows
set engine_master [[ord::get_db] findMaster esp_engine]
set engine_height [ord::dbu_to_microns [$engine_master getHeight]]
set engine_width  [ord::dbu_to_microns [$engine_master getWidth]]
set row_height 3.78
set die_height [expr {$row_height * ceil((4 * $engine_height + 3 * $channel_width) / $row_height)}]
puts [format "outline: engine %.2f x %.2f um, die %.2f x %.2f um (%.3f mm2)" \
    $engine_width $engine_height $die_width $die_height [expr {$die_width * $die_height / 1e6}]]

# The core is the die but for two sites on the west, so that the engines
# and the SRAM columns stand on the die edges while no cell rail reaches
# the west edge, where it would become a supply pin.
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0.96 0 $die_width $die_height] \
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
set block [ord::get_db_block]
set keepout [list [expr {$die_width - $keepout_width}] [expr {$die_height - $keepout_height}] $die_width $die_height]
create_blockage -region $keepout
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer {*}[lmap corner $keepout {ord::microns_to_dbu $corner}]
}

set record [open $build_dir/floorplan.rpt w]
puts $record [format "die_um               %.2f %.2f" $die_width $die_height]
puts $record [format "engine_um            %.2f %.2f" $engine_width $engine_height]
puts $record [format "keepout_um           %.2f %.2f %.2f %.2f" {*}$keepout]
close $record

save_stage floorplan
