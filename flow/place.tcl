# ============================================================================
# place.tcl
# Timing-driven placement, scan stitching and repair
# ============================================================================

source flow/session.tcl
source flow/scan.tcl

load_stage $build_dir/2_2_pdn.odb slow
set reports $build_dir/reports

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
# The top's logic gathers by function into regions between the partitions,
# the store in the north region around its SRAMs. At the partitions' density
# the store does not fit there and spreads into the channels (run 10). At
# 0.80 the north region reached about 75% of its area in cells, and with
# the wider edge strips its global route needed 37 extra passes and detours
# of up to 413 um (run 15a); at 0.70 it needs 13 passes, as before.
set density [expr {$level in $partitions ? 0.62 : 0.70}]
global_placement -timing_driven -routability_driven -skip_io -density $density -pad_left 1 -pad_right 1

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Partitions: chains 0 to 3 on clk. Top: its own chains 20 to 23 on clk and
# 24 on pclk, beside the 20 chains that pass through the partitions.
if {$level in $partitions} {
    stitch_chains clk {0 1 2 3}
} else {
    stitch_chains clk {20 21 22 23}
    stitch_chains pclk {24}
}

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------
estimate_parasitics -placement
repair_design

repair_timing -setup -repair_tns 100 -max_passes 4
detailed_placement
optimize_mirroring

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 2
detailed_placement
check_placement -verbose

# Repair buffers join the supplies
global_connect

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
tee -file $reports/3_place_timing.txt          {report_worst_slack -max}
tee -file $reports/3_place_timing.txt -append  {report_tns}
report_checks -path_delay max -format summary -group_path_count 40 >> $reports/3_place_timing.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1    >> $reports/3_place_timing.txt
tee -file $reports/3_place_area.txt {report_design_area}

# Share of each threshold flavour among the logic cells, taps left out
set flavour_cells {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $tap_cell} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} { dict incr flavour_cells $flavour }
}
set logic_cells [tcl::mathop::+ {*}[dict values $flavour_cells]]
set flavour_report [open $reports/3_place_vt.txt w]
dict for {flavour count} $flavour_cells {
    puts $flavour_report [format "%-4s %8d  %5.1f%%" ${flavour}VT $count [expr {100.0 * $count / $logic_cells}]]
}
puts $flavour_report [format "%-4s %8d" all $logic_cells]
close $flavour_report

write_stage 3_place
write_verilog $build_dir/3_place.v
