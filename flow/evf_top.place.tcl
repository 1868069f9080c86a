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

# The tree stage cuts every net at 60 um. Its repeaters were legalized into
# the channels beside the crossbar without the channels' density cap, and in
# run 29d took the west channel from 54% to 72% of cell area, where the
# detailed route then worked for hours. The cut is made here as well, before
# the first repair, and global placement places the repeaters again under
# the partial blockages.
proc cut_long_nets {args} {
    trace remove execution repair_design enter cut_long_nets
    set before [llength [[ord::get_db_block] getInsts]]
    repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 60
    set added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
    global_placement -incremental -timing_driven -routability_driven -skip_io \
        -density 0.70 -pad_left 1 -pad_right 1
    estimate_parasitics -placement
    puts "place: $added repeaters on nets over 60 um, placed again under the channel caps"
}
trace add execution repair_design enter cut_long_nets
source flow/place.tcl
