# ---------------------------------------------------------------------
# spare.tcl    Spare cells into a routed level's fill
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] gate.tcl]
source [file join [file dirname [info script]] timing_report.tcl]

set ::clock_tree_built 1
read_db [setting SPARE_START $build_dir/start.odb]
read_sdc $sdc_file
set_kit_rc
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-$spare_top_layer -clock Metal2-$spare_top_layer

set block [ord::get_db_block]
set db [ord::get_db]

# Every cell of the start database with its place and master, to show
# afterwards that none of them moved or changed
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set start_nets [llength [$block getNets]]

# The plan: fill cells to remove, cells with their sites, tie nets
set removals {}
set cells {}
set nets {}
set handle [open [setting SPARE_PLAN $build_dir/spare_plan.txt]]
foreach line [split [read $handle] "\n"] {
    set words [split [string trim $line] " "]
    switch -- [lindex $words 0] {
        remove  { lappend removals [lindex $words 1] }
        cell    { lappend cells [lrange $words 1 end] }
        net     { lappend nets [lrange $words 1 end] }
        ""      { }
        default { error "spare: unknown line in the plan: $line" }
    }
}
close $handle

global_route -start_incremental

# =====================================================================
# Fill out, spares and ties in
# =====================================================================

foreach name $removals {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "spare: fill cell $name is not in the start database"
    }
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        error "spare: $name is not a fill cell"
    }
    odb::dbInst_destroy $inst
}

# The plan gives orientations as the DEF names them
set orients {N R0 S R180 FN MY FS MX}
set added {}
foreach cell $cells {
    lassign $cell name master_name x y orient
    if {[$block findInst $name] ne "NULL"} {
        error "spare: $name is already in the database"
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get $orients $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend added $inst
}

foreach net_line $nets {
    set loads [lassign $net_line net_name driver driver_pin]
    if {[$block findNet $net_name] ne "NULL"} {
        error "spare: net $net_name is already in the database"
    }
    set net [odb::dbNet_create $block $net_name]
    [[$block findInst $driver] findITerm $driver_pin] connect $net
    foreach {load pin} $loads {
        set iterm [[$block findInst $load] findITerm $pin]
        if {$iterm eq "NULL"} {
            error "spare: $load has no pin $pin"
        }
        $iterm connect $net
    }
}
global_connect
puts "spare: [llength $removals] fill cells removed, [llength $added] cells and [llength $nets] tie nets added"

# No spare may overlap a cell of the start database
check_placement

# =====================================================================
# Routing of the tie nets
# =====================================================================

# Only the new nets lack wires, so the router routes them and rips up
# what stands in their way. Diodes go beside any net that breaks the
# antenna rules, and the router runs again, up to three rounds.
global_route -end_incremental
foreach round {0 1 2 3} {
    if {$round > 0} {
        if {[check_antennas] == 0} {
            break
        }
        repair_antennas sg13g2_antennanp -diode_only
    }
    detailed_route \
        -output_drc $build_dir/spare_drc.rpt \
        -bottom_routing_layer Metal1 \
        -top_routing_layer $spare_top_layer \
        -verbose 1
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_antennas -report_file $build_dir/spare_antenna.rpt
route_reports_clean [list $build_dir/spare_drc.rpt $build_dir/spare_antenna.rpt]

# =====================================================================
# Changes against the start database
# =====================================================================

# Every cell of the start database but the fill must keep its place and
# master. Fill cells that the spares replaced are listed.
set moved {}
set changed {}
set removed_fill {}
dict for {name entry} $start_cells {
    lassign $entry location master_name
    set inst [$block findInst $name]
    if {[string match sg13g2_fill_* $master_name]} {
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name || [$inst getLocation] ne $location} {
            lappend removed_fill $name
        }
        continue
    }
    if {$inst eq "NULL"} {
        error "spare: start cell $name was removed"
    }
    if {[[$inst getMaster] getName] ne $master_name} {
        lappend changed $name
    }
    if {[$inst getLocation] ne $location} {
        lappend moved $name
    }
}
if {[llength $moved] || [llength $changed]} {
    error "spare: [llength $moved] start cells moved and [llength $changed] changed master"
}
set new_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]
        && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        incr new_cells
    }
}
set report [open $build_dir/spare_changes.rpt w]
puts $report [format "%-20s %d" cells_added $new_cells]
puts $report [format "%-20s %d" fill_removed [llength $removed_fill]]
puts $report [format "%-20s %d" tie_nets [llength $nets]]
puts $report [format "%-20s %d" start_cells_moved [llength $moved]]
puts $report [format "%-20s %d" start_cells_resized [llength $changed]]
close $report
set handle [open $build_dir/spare_fill_removed.txt w]
puts $handle [join [lsort $removed_fill] "\n"]
close $handle

# =====================================================================
# Reports
# =====================================================================

extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build_dir/spare_extracted.spef
read_spef $build_dir/spare_extracted.spef
write_timing_figures $build_dir/spare_timing.rpt
report_row_utilization $build_dir/spare_utilization.rpt

stage_gate spare

save_stage spare
