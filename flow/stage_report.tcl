# ============================================================================
# stage_report.tcl
# Timing of a stage in one mode and corner
# ============================================================================

# Run by the stage rules once per mode and corner (REPORT_STAGE,
# REPORT_MODE, REPORT_CORNER), each in a session of its own as sign-off
# times them. The rule gathers the summary lines into the stage's timing
# report.
source flow/session.tcl
source flow/corners.tcl

set stage  $::env(REPORT_STAGE)
set mode   $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set reports $build_dir/reports
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

read_db $build_dir/$stage.odb
read_timing_views $corner
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# Routed stages read the extracted SPEF, the clock tree its estimate
set spef $build_dir/$stage.spef
if {[file exists $spef]} {
    read_spef $spef
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics estimated
}
read_sdc $sdc_file

# OpenSTA passes no clock edge through an ICG whose test enable is held at
# 1, which would leave every gated register untimed in shift mode. The
# scan enable is held at the flops' SE pins instead.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
proc in_ps {seconds} {
    format %.1f [sta::time_sta_ui $seconds]
}
set setup_wns [in_ps [sta::worst_slack_cmd max]]
set setup_tns [in_ps [sta::total_negative_slack_cmd max]]
set hold_wns  [in_ps [sta::worst_slack_cmd min]]
set hold_tns  [in_ps [sta::total_negative_slack_cmd min]]

set summary_file $reports/${stage}_summary_${mode}_$corner.txt
set channel [open $summary_file w]
puts $channel [format "%-6s %-5s %-10s setup WNS %8s TNS %10s   hold WNS %8s TNS %10s ps" \
    $mode $corner $parasitics $setup_wns $setup_tns $hold_wns $hold_tns]
close $channel

set paths $reports/${stage}_paths_${mode}_$corner.txt
report_checks -path_delay max -format summary -group_path_count 20 >  $paths
report_checks -path_delay min -format summary -group_path_count 20 >> $paths
report_checks -path_delay max -fields {slew cap fanout} -digits 1  >> $paths
report_checks -path_delay min -fields {slew cap fanout} -digits 1  >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths

if {$mode eq "func"} {
    set summary [latency_summary [sink_latencies $corner]]
    set channel [open $summary_file a]
    puts $channel [format "%-6s %-5s %-10s clock sinks %d  mean %.1f  min %.1f  max %.1f  skew %.1f ps" \
        $mode $corner $parasitics [dict get $summary sinks] [dict get $summary mean] \
        [dict get $summary min] [dict get $summary max] [dict get $summary skew]]
    close $channel
}
