# ============================================================================
# evf_top.place.tcl
# The top's placement: flow/place.tcl with the floorplan's partial
# placement blockages taken out before legalization
# ============================================================================
# The floorplan puts partial placement blockages over the channel bins
# where the top's detailed route left its markers (run 23f). Global
# placement honours their density; the legalizer would treat them as full
# blockages and fail on the cells that global placement left inside them
# (DPL-0036 on 925 cells, run 23g), so they are destroyed as the first
# detailed placement begins.
proc drop_partial_blockages {args} {
    trace remove execution detailed_placement enter drop_partial_blockages
    set dropped 0
    foreach blockage [[ord::get_db_block] getBlockages] {
        set density [$blockage getMaxDensity]
        if {$density > 0 && $density < 100} {
            odb::dbBlockage_destroy $blockage
            incr dropped
        }
    }
    puts "place: $dropped partial placement blockages dropped before legalization"
}
trace add execution detailed_placement enter drop_partial_blockages
source flow/place.tcl
