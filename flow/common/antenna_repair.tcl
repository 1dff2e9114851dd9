# ---------------------------------------------------------------------
# antenna_repair.tcl    Diodes for the pins that OpenROAD's check finds
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] gate.tcl]
source [file join [file dirname [info script]] timing_report.tcl]

set ::clock_tree_built 1
load_stage eco
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-$antenna_top_layer -clock Metal2-$antenna_top_layer

# The open OpenROAD judges a DEF of this stage, and the pins that break a
# rule come back as {net pin}.
proc openroad_antenna_pins {def tag} {
    set ::env(ANTENNA_LEFS) [join $::lef_files " "]
    set ::env(ANTENNA_DEF) $def
    set ::env(ANTENNA_REPORT) $::build_dir/antenna_$tag.rpt
    set ::env(ANTENNA_PINS) $::build_dir/antenna_$tag.txt
    exec openroad -no_init -exit $::project_root/flow/common/antenna_check.tcl >@ stdout 2>@ stderr
    set handle [open $::env(ANTENNA_PINS) r]
    set pins [split [string trim [read $handle]] "\n"]
    close $handle
    return [lsearch -all -inline -not -exact $pins ""]
}

# Each such pin gets a diode beside it, and the nets of the diodes and of
# every cell that legalization moved are routed again.
set pins [openroad_antenna_pins $build_dir/eco.def eco]
puts "antenna: [llength $pins] pins to protect"
if {[llength $pins] > 0} {
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    remove_fillers
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
    }
    global_route -start_incremental
    set nets {}
    set count 0
    foreach entry $pins {
        lassign $entry net_name pin_name
        set split_at [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$split_at - 1}]]]
        set iterm [$inst findITerm [string range $pin_name [expr {$split_at + 1}] end]]
        set net [$block findNet $net_name]
        if {$inst eq "NULL" || $iterm eq "NULL" || $net eq "NULL" || [$iterm getNet] ne $net} {
            error "antenna: $pin_name is not a pin of $net_name"
        }
        lassign [$iterm getAvgXY] found x y
        set diode [odb::dbInst_create $block $diode_master "antenna_diode_$count"]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        lappend nets $net
        puts "antenna: $net_name gets antenna_diode_$count beside $pin_name"
        incr count
    }
    global_connect
    detailed_placement
    set touched 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getLocation] eq [dict get $before $name]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && $net ni $nets} {
                lappend nets $net
            }
        }
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
    global_route -end_incremental
    puts "antenna: $count diodes added, $touched wires routed again"
    detailed_route -output_drc $build_dir/antenna_route_drc.rpt \
        -bottom_routing_layer Metal1 -top_routing_layer $antenna_top_layer
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
}

check_placement
detailed_route -check_only -output_drc $build_dir/antenna_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $antenna_top_layer
route_reports_clean [list $build_dir/antenna_drc.rpt]

# The repaired layout must pass the same check
write_def $build_dir/antenna_repaired.def
set left [openroad_antenna_pins $build_dir/antenna_repaired.def repaired]
if {[llength $left] > 0} {
    error "antenna: [llength $left] pins still break a rule, first [lindex $left 0]"
}

extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build_dir/antenna_extracted.spef
read_spef $build_dir/antenna_extracted.spef
write_timing_figures $build_dir/antenna_timing.rpt
stage_gate antenna

save_stage antenna
