# ============================================================================
# views.tcl
# Abstract and timing model of a partition
# ============================================================================

source flow/session.tcl

# One corner per session, from the SDC without port drivers: a driving cell
# on the clock port would add its delay to every arc of the model.
set corner $::env(VIEW_CORNER)
set ::env(SDC_TIMING_MODEL) 1
set views_dir $build_dir/views

# The routed partition is timed on its extracted wires with the built
# tree, so the model's arcs carry its clock insertion. Before routing the
# placed database stands in, with an ideal clock.
set source 3_place
if {[info exists ::env(VIEW_SOURCE)]} { set source $::env(VIEW_SOURCE) }
if {$source eq "6_final"} {
    set ::clock_tree_built 1
    read_db $build_dir/6_final.odb
    read_timing_views $corner
    source $kit_dir/setRC.tcl
    read_spef $build_dir/6_final.spef
    read_sdc $sdc_file
} else {
    load_stage $build_dir/3_place.odb $corner
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/${level}_$corner.lib

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
# The M6 bands are free for the top, so the routing blockages that reserve
# them inside the partition stay out of the abstract.
if {$corner eq "slow"} {
    set block [ord::get_db_block]
    foreach obstruction [$block getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }
    write_abstract_lef $views_dir/$level.lef
}
