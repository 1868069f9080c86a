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

# ---------------------------------------------------------------------------
# Lane stations between their pins
# ---------------------------------------------------------------------------
# Left free, the global placer put the stations of lanes 2, 3, 6 and 7 in
# the south region below the crossbar and lane 1's egress station between
# tiles 0 and 1, so that each bit of lane 3's egress ran from tile 1's pin
# at y 69.5 um down to y 10 um and back up to the crossbar's pin at y 38.5
# to 51 um, through the west channel twice and with a repeater in it; the
# detailed route's markers gathered there (run 32b). Each lane pair's
# stations therefore go between its tile's lane pins and the crossbar's:
# lanes 2 and 3 (tile 1) and 6 and 7 (tile 3) in the channel from the
# crossbar's lane pins up to tile 1's and tile 3's; lanes 0 and 1 (tile 0)
# and 4 and 5 (tile 2), whose tile pins lie above the crossbar's top, in
# the channel's top and north of the crossbar beside the tile's pins. The
# stations of one side are 513 um2 of cells against the channel's 995 um2,
# which is why the west channel cannot hold all four lanes'.
#
# Region groups in global placement did not converge in this OpenROAD
# (GPL-0301 with the channel blockages, divergence without; runs 33a to
# 33c), so after the first global placement each pair's stations are
# mapped, in their placed order, onto their boxes, legalized and fixed,
# and a second global placement places every other cell around them
# (run 33d). They are freed after the first legalization.
set lane_station_boxes {
    {2 3} {{139.392 38.0 150.912 95.0}}
    {0 1} {{139.392 95.0 150.912 108.0} {139.392 108.0 160.0 126.0}}
    {6 7} {{237.312 38.0 248.832 95.0}}
    {4 5} {{237.312 95.0 248.832 108.0} {228.144 108.0 248.832 126.0}}
}
set lane_station_cells {}
proc place_lane_stations {command_string code result op} {
    trace remove execution global_placement leave place_lane_stations
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach {lanes boxes} $::lane_station_boxes {
        set cells {}
        foreach inst [$block getInsts] {
            if {![regexp {^g_lane\\\[(\d+)\\\]\.u_(egress|ingress)/} [$inst getName] -> lane]} continue
            if {$lane in $lanes} { lappend cells $inst }
        }
        if {$cells eq ""} { error "place: no station cells of lanes $lanes" }
        set placed_x {}
        set placed_y {}
        foreach cell $cells {
            lassign [$cell getLocation] x y
            lappend placed_x $x
            lappend placed_y $y
        }
        set x_low  [tcl::mathfunc::min {*}$placed_x]
        set x_high [tcl::mathfunc::max {*}$placed_x]
        set y_low  [tcl::mathfunc::min {*}$placed_y]
        set y_high [tcl::mathfunc::max {*}$placed_y]
        # The boxes are stacked in y; a cell keeps its relative place
        set boxes_low  [lindex $boxes 0 1]
        set boxes_high [lindex $boxes end 3]
        foreach cell $cells {
            lassign [$cell getLocation] x y
            set master [$cell getMaster]
            set u [expr {($x - $x_low) / double(max(1, $x_high - $x_low))}]
            set v [expr {($y - $y_low) / double(max(1, $y_high - $y_low))}]
            set target_y [expr {$boxes_low + $v * ($boxes_high - $boxes_low)}]
            foreach box $boxes {
                lassign $box box_x_low box_y_low box_x_high box_y_high
                if {$target_y >= $box_y_low && $target_y <= $box_y_high} break
            }
            set target_x [expr {$box_x_low + $u * ($box_x_high - $box_x_low - double([$master getWidth]) / $dbu)}]
            set target_y [expr {min($target_y, $box_y_high - double([$master getHeight]) / $dbu)}]
            $cell setLocation [expr {round($target_x * $dbu)}] [expr {round($target_y * $dbu)}]
            lappend ::lane_station_cells $cell
        }
        puts [format "place: %d cells of lanes %s moved from x %.1f to %.1f um, y %.1f to %.1f um onto %s" \
            [llength $cells] [join $lanes ,] [expr {$x_low / double($dbu)}] [expr {$x_high / double($dbu)}] \
            [expr {$y_low / double($dbu)}] [expr {$y_high / double($dbu)}] $boxes]
    }
    # Legalized with the rest (the channel blockages go as this first
    # legalization begins), fixed, and every other cell placed again
    detailed_placement
    foreach cell $::lane_station_cells { $cell setPlacementStatus FIRM }
    set command [lindex $command_string 0]
    set arguments [lrange $command_string 1 end]
    $command {*}$arguments
    puts "place: [llength $::lane_station_cells] station cells fixed, every other cell placed again around them"
    trace add execution detailed_placement leave free_lane_stations
}
proc free_lane_stations {args} {
    trace remove execution detailed_placement leave free_lane_stations
    foreach cell $::lane_station_cells { $cell setPlacementStatus PLACED }
    puts "place: station cells free again after the first legalization"
}
trace add execution global_placement leave place_lane_stations
source flow/place.tcl
