# ---------------------------------------------------------------------
# global_route.tcl    Engine global route before detailed routing
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common global_route.tcl]

load_stage place

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_routing_adjustments Metal5
run_global_route

estimate_parasitics -global_routing
set timing [open $build_dir/global_route_timing.rpt w]
puts $timing "worst setup slack [format %.3f [sta::worst_slack -max]] ns"
puts $timing "total negative slack [format %.3f [sta::total_negative_slack -max]] ns"
close $timing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end >> $build_dir/global_route_timing.rpt
report_checks -path_delay max -fields {slew cap} -digits 3 >> $build_dir/global_route_timing.rpt

save_stage global_route
draw_congestion_map {}
