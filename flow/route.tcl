# ============================================================================
# route.tcl
# Global route, repair and detailed route
# ============================================================================

source flow/session.tcl
source flow/corners.tcl

set ::clock_tree_built 1
load_corners $build_dir/4_cts.odb
estimate_parasitics -placement
read_sdc $sdc_file
set reports $build_dir/reports

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------
route_layers

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Overflow is read from the router's own summary. The stage stops there
# when any remains, and keeps the database for study.
proc routed_overflow {script} {
    utl::redirectStringBegin
    set failed [catch {uplevel 1 $script} message]
    set output [utl::redirectStringEnd]
    puts $output
    if {$failed} { error $message }
    set overflow 0
    foreach line [split $output "\n"] {
        if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> most_horizontal most_vertical total]} {
            set overflow $total
        }
    }
    return $overflow
}

set overflow [routed_overflow {
    global_route -congestion_iterations 50 -allow_congestion -verbose \
        -congestion_report_file $reports/5_route_congestion.rpt
}]
puts "route: global route overflow $overflow"

# ---------------------------------------------------------------------------
# Repair on the global routes
# ---------------------------------------------------------------------------
free_scan_enable
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Hold is only roughed in here. The global routes read port paths up to
# 8 ps longer than their extracted wires, and the crossbar's inputs and
# scan paths sit near the bound in their thousands, so a full margin on
# these estimates doubled its hold buffers. The ECO stage repairs hold on
# the extracted wires.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_passes 4
repair_timing -hold -hold_margin 0 -max_buffer_percent 25

global_route -start_incremental
detailed_placement
set overflow [routed_overflow {
    global_route -end_incremental -verbose -congestion_report_file $reports/5_route_congestion.rpt
}]
check_placement -verbose
global_connect

estimate_parasitics -global_routing
set channel [open $reports/5_route_global.txt w]
puts $channel "overflow $overflow"
close $channel
tee -file $reports/5_route_global.txt -append {report_worst_slack -max}
tee -file $reports/5_route_global.txt -append {report_worst_slack -min}
tee -file $reports/5_route_global.txt -append {report_tns -max}
tee -file $reports/5_route_global.txt -append {report_tns -min}
report_checks -path_delay max -format summary -group_path_count 20 >> $reports/5_route_global.txt
report_checks -path_delay min -format summary -group_path_count 20 >> $reports/5_route_global.txt

if {$overflow > 0} {
    write_db $build_dir/5_route_global.odb
    error "route: $overflow overflow after global route, see $reports/5_route_congestion.rpt"
}

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
detailed_layers
detailed_route \
    -output_drc      $reports/5_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose         1

set violations 0
if {[file exists $reports/5_route_drc.rpt]} {
    set drc [open $reports/5_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}
puts "route: $violations violations after detailed route"

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# The kit's technology LEF states no antenna rules and it has no diode
# cell, so the check stands alone and a finding fails the stage.
set antenna_nets [check_antennas -report_file $reports/5_route_antenna.txt]

set channel [open $reports/5_route_drc.txt w]
puts $channel [format "%-30s %d" "router violations" $violations]
puts $channel [format "%-30s %d" "nets breaking antenna rules" $antenna_nets]
puts $channel [format "%-30s %d" "global route overflow" $overflow]
close $channel
if {$antenna_nets > 0} { error "route: $antenna_nets nets break antenna rules" }

# ---------------------------------------------------------------------------
# Parasitics and reports
# ---------------------------------------------------------------------------
write_stage 5_route
extract_corners $build_dir/5_route.spef
write_cell_mix $reports/5_route_cells.txt
