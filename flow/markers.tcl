# ============================================================================
# markers.tcl
# The detailed router's marker report, read strictly
# ============================================================================
# Sourced by flow/evf_top.eco.tcl, and by tests/checks/markers.tcl on a
# good and a bad report.
# Each marker is three lines: its type, its sources and its box. A line
# that fits none of them is an error, and so is a missing report.
proc read_markers {report} {
    if {![file exists $report]} { error "eco: no marker report $report" }
    set channel [open $report]
    set lines [split [string trimright [read $channel]] "\n"]
    close $channel
    set markers {}
    if {[llength $lines] % 3 != 0} { error "eco: $report has [llength $lines] lines, not three a marker" }
    foreach {type_line source_line box_line} $lines {
        if {![regexp {^violation type: (.+)$} $type_line -> type]
            || ![regexp {^\s*srcs:(.*)$} $source_line -> sources]
            || ![regexp {^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)\s*$} \
                     $box_line -> x1 y1 x2 y2 layer]} {
            error "eco: unparsed marker in $report: $type_line / $source_line / $box_line"
        }
        set nets {}
        set others {}
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regexp {^net:(.+)$} $source -> name]} {
                lappend nets $name
            } else {
                lappend others $source
            }
        }
        lappend markers [dict create type $type nets $nets others $others box [list $x1 $y1 $x2 $y2] layer $layer]
    }
    return $markers
}
