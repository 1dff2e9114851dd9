# ---------------------------------------------------------------------
# macros.tcl    Engine column, SRAM columns and keep-out rows
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common macro_report.tcl]

load_stage floorplan

set block [ord::get_db_block]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set core_east  [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set core_west  [ord::dbu_to_microns [[$block getCoreArea] xMin]]

proc instances_of {master_name} {
    lsort [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        $inst getName
    }]
}

proc place_fixed {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Engines from the south, mirrored in turn so that SRAM backs meet
set engine_height [ord::dbu_to_microns [[[ord::get_db] findMaster esp_engine] getHeight]]
for {set position 0} {$position < 4} {incr position} {
    place_fixed u_engine$position $engine_west \
        [expr {$position * ($engine_height + $channel_width)}] [lindex $engine_orients $position]
}

# West column: SA table and lifetime SRAMs turned with their pins east
set west_names [instances_of $west_srams]
set master [[ord::get_db] findMaster $west_srams]
set length [ord::dbu_to_microns [$master getWidth]]
set gap [expr {floor(100 * ($die_height - [llength $west_names] * $length) / ([llength $west_names] - 1)) / 100}]
set y 0.0
foreach name $west_names {
    place_fixed $name $core_west $y $west_orient
    set y [expr {$y + $length + $gap}]
}

# East strip: one replay bank per row, its ESN SRAM in the inner column
# and its window SRAM in the outer column, pins facing across the bank
# logic between them.
set master [[ord::get_db] findMaster $east_srams]
set length [ord::dbu_to_microns [$master getWidth]]
set depth  [ord::dbu_to_microns [$master getHeight]]
set inner_x [expr {$engine_west + [ord::dbu_to_microns [[[ord::get_db] findMaster esp_engine] getWidth]] + $east_inner_offset}]
set outer_x [expr {$core_east - $depth}]
set y 0.0
foreach {inner outer} [instances_of $east_srams] {
    place_fixed $inner $inner_x $y $east_inner_orient
    place_fixed $outer $outer_x $y $east_outer_orient
    set y [expr {$y + $length + 2 * $macro_halo}]
}

# Rows: cut around macros (the engine halos also close the channels),
# then take out the keep-out's rows and those within a halo of it, whose
# rails would otherwise end under the keep-out's edge unconnected.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set keepout_x [ord::microns_to_dbu [expr {$die_width - $keepout_width}]]
set keepout_y [ord::microns_to_dbu [expr {$die_height - $keepout_height - $macro_halo}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $keepout_y && [$box xMax] > $keepout_x} {
        if {[$box xMin] < $keepout_x} {
            error "macros: row [$row getName] runs into the keep-out from the west"
        }
        odb::dbRow_destroy $row
    }
}

report_macros $build_dir/macros_placed.rpt
report_row_utilization $build_dir/macros.rpt

save_stage macros
