# ============================================================================
# case_part_views.tcl
# Timing models of the test partition, one per session
# ============================================================================

# Run in sta with VIEW_MODE, VIEW_CORNER and VIEW_OUT, as flow/views.tcl
# writes a partition's models: one mode and corner, extracted wires,
# propagated clock, no port driver
source flow/platform.tcl
set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set cases  tests/cases

catch {source $kit_dir/liberty_suppressions.tcl}
foreach lib [concat [cell_libs $corner] [sram_libs]] {
    read_liberty $lib
}
read_verilog $cases/flat_timing/case_part/layout/final.v
link_design case_part
read_spef $cases/flat_timing/case_part/parasitics/[dict get {slow SS fast FF} $corner].spef

set ::env(SIGNOFF_MODE) $mode
read_sdc $cases/views_vs_flat/case_part.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set model case_part_$corner
if {$mode ne "func"} { set model case_part_${mode}_$corner }
write_timing_model -library_name $model -cell_name case_part $::env(VIEW_OUT)/$model.lib
