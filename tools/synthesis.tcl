# ---------------------------------------------------------------------
# synthesis.tcl    gatesyn run for one level
# ---------------------------------------------------------------------

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "synthesis: $name is not set" }
    return $default
}

set top        [setting SYNTH_TOP]
set sources    [setting SYNTH_FILES]
set sdc        [setting SYNTH_SDC]
set out        [setting SYNTH_OUT]
set threads    [setting SYNTH_THREADS 4]
set parameters [setting SYNTH_PARAMETERS none]
set blackboxes [setting SYNTH_BLACKBOXES none]
set block_libs [setting SYNTH_BLOCK_LIBS none]

set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C

file mkdir $out
set_thread_count $threads

# =====================================================================
# Libraries
# =====================================================================

# The standard cells come first because the first library sets the time
# and capacitance units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
               RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}
if {$block_libs ne "none"} {
    foreach lib $block_libs { read_liberty $lib }
}

# The technology LEF gives wire loads from the layers, in place of the
# library's wire load model.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Scan flops are swapped in by the layout, and latches and delay cells
# have no place in the logic. The last three are barred as in the kit's
# own flow.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_antennanp sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2}

# =====================================================================
# Design
# =====================================================================

# Every register of the RTL stays under its own name, so that the
# netlist can be compared with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

set options [list -top $top]
if {$parameters ne "none"} {
    foreach parameter $parameters { lappend options -parameter $parameter }
}
if {$blackboxes ne "none"} {
    foreach module $blackboxes { lappend options -blackbox $module }
}
read_rtl {*}$options {*}$sources
link_design $top

read_sdc -read_dir /opt/signoff $sdc

# The thread clock gates are instantiated cells and must stay as placed.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# =====================================================================
# Synthesis
# =====================================================================

file delete -force $out/stages
synthesize -stages $out/stages

# =====================================================================
# Results
# =====================================================================

write_netlist $out/synth.v
write_register_record $out/registers.tsv

report_results           > $out/results.txt
report_cell_usage -flat  > $out/cells.txt
report_design_area       > $out/area.txt
report_checks -path_count 20 -format full > $out/timing.txt
report_wns               > $out/wns.txt
report_self_check        > $out/self_check.txt
