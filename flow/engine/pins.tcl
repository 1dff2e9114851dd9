# ---------------------------------------------------------------------
# pins.tcl    Engine pins on the west and east edges
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]

load_stage macros

set block [ord::get_db_block]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set core_margin_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
foreach row $macro_rows {
    lassign $row master_name edge orientation
    set height [ord::dbu_to_microns [[[ord::get_db] findMaster $master_name] getHeight]]
    set depth($edge) [expr {$core_margin_y + $height + $macro_halo}]
}

# West band between the SRAM rows, east band above the keep-out's reach
set west_low  [expr {$depth(south)}]
set west_high [expr {$die_height - $depth(north)}]
set east_low  [expr {$keepout_height + $keepout_margin}]
set east_high [expr {$die_height - $pin_corner_space}]

set west_pins [get_ports $west_pin_pattern]
set east_pins [get_ports $east_pin_pattern]
if {[llength $west_pins] + [llength $east_pins] != [llength [get_ports *]]} {
    error "pins: [expr {[llength [get_ports *]] - [llength $west_pins] - [llength $east_pins]}] ports match neither edge"
}
set_io_pin_constraint -pin_names $west_pins -region left:$west_low-$west_high
set_io_pin_constraint -pin_names $east_pins -region right:$east_low-$east_high

place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} \
    -corner_avoidance $pin_corner_space -min_distance 2 -min_distance_in_tracks

save_stage pins
