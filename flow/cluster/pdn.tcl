# ---------------------------------------------------------------------
# pdn.tcl    Cluster grid on TopMetal1 and TopMetal2
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]

load_stage macros

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails, TopMetal1 straps in the strips, TopMetal2
# straps over the whole die. TopMetal2 stays at 5 um wide, so its wide
# line spacing rule never applies, and the gaps are wider than 5 um anyway.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
# TopMetal1 straps in VDD and VSS pairs every 60 um, 8 um apart within a
# pair. Each strap brings a via stack down to the rails that closes
# Metal2 to Metal5 tracks beside it, and the logic columns need those
# vertical tracks. The drop stays under 1%.
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.0 -pitch 60.0 -spacing 8.0 -offset 20.0
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 5.0 -pitch 60.0 -spacing 25.0 -offset 10.0
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Turned SRAMs: their Metal4 supply pins now run east-west, so they join
# the TopMetal1 straps above them through stacked vias, and Metal5 stays
# free for the signals that cross the SRAMs. Single-cut vias keep each
# stack's Metal5 pad to about one track, where full arrays closed eight
# tracks for every stripe and two thirds of Metal5 over the SRAM column.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_connect -grid sram_grid -layers {Metal4 TopMetal1} -fixed_vias {Via4_XX} -max_rows 1

# Engines: their TopMetal1 pins meet the TopMetal2 straps
define_pdn_grid -name engine_grid -macro -cells {esp_engine} -voltage_domains CORE
add_pdn_connect -grid engine_grid -layers {TopMetal1 TopMetal2}

pdngen

save_stage pdn
