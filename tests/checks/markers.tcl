# ============================================================================
# markers.tcl
# The top ECO's reading of the router's marker report, on one report
# ============================================================================
# Usage: tclsh tests/checks/markers.tcl REPORT COUNT
# Passes when the report reads and holds COUNT markers, each with a net
source flow/markers.tcl
lassign $argv report count
set markers [read_markers $report]
foreach marker $markers {
    if {[llength [dict get $marker nets]] == 0} { error "marker without a net: $marker" }
}
if {[llength $markers] != $count} { error "[llength $markers] markers, expected $count" }
puts "[llength $markers] markers read from $report"
