# ---------------------------------------------------------------------
# abstract.tcl    Engine LEF abstract and Liberty view
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common view_sdc.tcl]

set stage [setting ABSTRACT_STAGE place]
read_db $build_dir/$stage.odb

# Constraints of the view
set view_sdc $build_dir/$design.view.sdc
write_view_sdc $sdc_file $view_sdc
read_sdc $view_sdc
set_kit_rc

# Placed stages have ideal clocks and estimated wires. Once there is a
# tree, the clock is propagated so that the view carries the insertion
# delay, and a routed stage is extracted. The final views read the
# sign-off extraction of their corner (VIEW_SPEF): maximum RC for slow,
# minimum RC for fast, nominal for typical. The layout's own extraction
# has the nominal RC at every corner and serves only where none is given.
set view_spef [setting VIEW_SPEF ""]
switch -- $stage {
    floorplan - macros - pins - scan - pdn - place {
        estimate_parasitics -placement
    }
    cts {
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
    }
    default {
        set_propagated_clock [all_clocks]
        if {$view_spef ne ""} {
            if {![file exists $view_spef]} {
                error "abstract: no parasitics $view_spef"
            }
            read_spef $view_spef
        } else {
            extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
            write_spef $build_dir/${stage}_view_$corner.spef
            read_spef $build_dir/${stage}_view_$corner.spef
        }
    }
}
if {$view_spef ne ""} {
    puts "abstract: $corner view from $view_spef"
}

write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
