# ---------------------------------------------------------------------
# gate_route_reports.tcl    Route gate fed a report with a marker
# ---------------------------------------------------------------------

# The router's report holds one short. The route gate must refuse it,
# and must also refuse a report that is missing.
source [file join [file dirname [info script]] .. .. flow common gate.tcl]
set here [file dirname [info script]]

if {![catch {route_reports_clean [list $here/route_drc_marker.rpt]} message]} {
    puts "gate_route_reports: a report with a marker passed"
    exit 1
}
puts "gate_route_reports: marker refused ($message)"

if {![catch {route_reports_clean [list $here/no_such_report.rpt]} message]} {
    puts "gate_route_reports: a missing report passed"
    exit 1
}
puts "gate_route_reports: missing report refused ($message)"
