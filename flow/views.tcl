# ============================================================================
# views.tcl
# Abstract and timing model of a placed partition
# ============================================================================

source flow/session.tcl

# One corner per session, from the SDC without port drivers: a driving cell
# on the clock port would add its delay to every arc of the model.
set corner $::env(VIEW_CORNER)
set ::env(SDC_TIMING_MODEL) 1
set views_dir $build_dir/views

load_stage $build_dir/3_place.odb $corner
estimate_parasitics -placement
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
