# ---------------------------------------------------------------------
# macros.tcl    Engine column, SRAM columns and keep-out rows
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] strips.tcl]
source [file join [file dirname [info script]] .. common macro_report.tcl]

load_stage floorplan
set engine_west [engine_column_west [ord::get_db_block] $east_strip_width]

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

# Engines from the south, mirrored in turn so that SRAM backs meet. The
# floorplan made the die four engines and three channels tall.
set engine_height [ord::dbu_to_microns [[[ord::get_db] findMaster esp_engine] getHeight]]
set channel_width [expr {round(100 * ($die_height - 4 * $engine_height) / 3) / 100.0}]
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

# The outer column's pins stand as far from the Metal2 tracks as the inner
# column's. Against the core edge they straddled a track, and the router
# left three spacing faults between neighbouring pins 0.25 um apart (run
# C10), which no further pass or seed cleared.
set pin_depth 0.26
set track_pitch 0.48
set inner_offset [expr {fmod($inner_x + $depth - $pin_depth, $track_pitch)}]
set outer_x [expr {$outer_x - fmod($outer_x - $inner_offset + $track_pitch, $track_pitch)}]
set outer_x [expr {round($outer_x * 200) / 200.0}]
set y 0.0
foreach {inner outer} [instances_of $east_srams] {
    place_fixed $inner $inner_x $y $east_inner_orient
    place_fixed $outer $outer_x $y $east_outer_orient
    set y [expr {$y + $length + 2 * $macro_halo}]
}

# Rows: cut around macros and the channels, which are plain, then take out
# the keep-out's rows and those within a halo of it, whose rails would
# otherwise end under the keep-out's edge unconnected. The rows along the
# south and north die edges go too, since half of their outer rail would
# lie outside the die.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# A row that runs through a channel keeps only its parts in the strips.
set column_west [ord::microns_to_dbu [expr {$engine_west - $macro_halo}]]
set column_east [ord::microns_to_dbu [expr {$engine_west + $macro_halo + \
    [ord::dbu_to_microns [[[ord::get_db] findMaster esp_engine] getWidth]]}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $column_west || [$box xMax] <= $column_east} {
        continue
    }
    set site [$row getSite]
    set site_dbu [$site getWidth]
    lassign [$row getOrigin] x y
    set name [$row getName]
    set orient [$row getOrient]
    set west_sites [expr {($column_west - $x) / $site_dbu}]
    set east_x [expr {$x + (($column_east - $x + $site_dbu - 1) / $site_dbu) * $site_dbu}]
    set east_sites [expr {([$box xMax] - $east_x) / $site_dbu}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $site_dbu
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $site_dbu
}
set keepout_x [expr {[[$block getDieArea] xMax] - [ord::microns_to_dbu $keepout_width]}]
set keepout_y [ord::microns_to_dbu [expr {$die_height - $keepout_height - $macro_halo}]]
set die_box [$block getDieArea]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= [$die_box yMin] || [$box yMax] >= [$die_box yMax]} {
        odb::dbRow_destroy $row
        continue
    }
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
