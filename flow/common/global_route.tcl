# ---------------------------------------------------------------------
# global_route.tcl    Global route, overflow and congestion map
# ---------------------------------------------------------------------

# Capacity kept back for detailed routing. Metal2 carries the cell pins and
# Metal3 their first escapes, so both keep more back than the upper layers.
proc set_routing_adjustments {top_layer {adjustments {0.65 0.50 0.15}}} {
    lassign $adjustments metal2 metal3 upper
    set_global_routing_layer_adjustment Metal2 $metal2
    set_global_routing_layer_adjustment Metal3 $metal3
    set_global_routing_layer_adjustment Metal4-$top_layer $upper
}

# The route is kept even where it overflows, so that the map shows where.
# The totals of the router's own report go into global_route.rpt.
proc run_global_route {{name global_route}} {
    set log_file $::build_dir/${name}_messages.log
    set congestion_file $::build_dir/${name}_congestion.rpt
    file delete $congestion_file
    tee -file $log_file [list global_route -congestion_report_file $congestion_file -allow_congestion -verbose]

    set handle [open $log_file r]
    set text [read $handle]
    close $handle
    set record [open $::build_dir/$name.rpt w]
    set overflow -1
    foreach line [split $text "\n"] {
        if {[regexp {^(Metal\d|TopMetal\d|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line \
                -> layer resource demand usage horizontal vertical overflow_edges]} {
            puts $record [format "%-10s resource %8d  demand %8d  usage %7.2f%%  overflow %d" \
                $layer $resource $demand $usage $overflow_edges]
            if {$layer eq "Total"} {
                set overflow $overflow_edges
            }
        }
        if {[regexp {GRT-0018\] Total wirelength: (\d+)} $line -> length]} {
            puts $record "wire_length_um $length"
        }
    }
    if {$overflow < 0} {
        close $record
        error "global_route: no congestion table in $log_file"
    }
    puts $record "overflow $overflow"
    close $record
    puts "global_route: overflow $overflow"
    return $overflow
}

# Overflow map over the macro outlines, drawn from the congestion report
proc draw_congestion_map {keepout} {
    set congestion_file $::build_dir/global_route_congestion.rpt
    if {![file exists $congestion_file]} {
        set handle [open $congestion_file w]
        close $handle
    }
    set command [list python3 $::project_root/flow/common/congestion_map.py \
        --def $::build_dir/global_route.def --report $congestion_file \
        --png $::build_dir/global_route_congestion.png]
    if {[llength $keepout] == 4} {
        lappend command --keepout {*}$keepout
    }
    exec {*}$command {*}[lrange $::lef_files 2 end] >@ stdout 2>@ stderr
}
