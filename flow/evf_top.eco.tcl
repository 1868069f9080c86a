# ============================================================================
# evf_top.eco.tcl
# Slice ECO: the markers that the bounded detailed route leaves
# ============================================================================
#
# The route stage bounds the top's detailed route at 20 passes and writes
# its database with whatever markers are left, all of them so far in the
# west channel between tile 1 and the crossbar. This stage reads the
# router's report of the last pass and clears each marker at its sources:
#
#   - a marker on a VDD or VSS via stack (M2 to M5) is cleared by taking
#     that stack out, where the same rail keeps another stack within the
#     channel's width; no wire moves
#   - every other marker's signal nets lose their wires, and the detailed
#     router routes them again from their guides, every other wire kept
#
# The stage fails if any marker is left, and keeps that database for study.

source flow/session.tcl
source flow/corners.tcl

set ::clock_tree_built 1
set reports $build_dir/reports

set input  [expr {[info exists ::env(ECO_INPUT)]  ? $::env(ECO_INPUT)  : "5_route"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_1_eco"}]

load_corners $build_dir/$input.odb
foreach partition $partitions {
    foreach corner {slow fast} {
        read_liberty -corner $corner $partition_root/$partition/views/${partition}_$corner.lib
    }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$input.spef
}
read_sdc $sdc_file
free_scan_enable

proc slack_line {} {
    format "setup WNS %.1f TNS %.1f  hold WNS %.1f TNS %.1f ps" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
}
set before [slack_line]
puts "eco: before, $before"

# ---------------------------------------------------------------------------
# Markers of the route's last pass
# ---------------------------------------------------------------------------
# The router's marker report is read by flow/markers.tcl
source flow/markers.tcl

set markers [read_markers $reports/${input}_drc.rpt]
set route_count [lindex [regexp -inline {router violations\s+(\d+)} \
    [read [set channel [open $reports/${input}_drc.txt]]]] 1]
close $channel
if {$route_count eq "" || $route_count != [llength $markers]} {
    error "eco: [llength $markers] markers in ${input}_drc.rpt, the route stage counted '$route_count'"
}
puts "eco: [llength $markers] markers from the route"

# ---------------------------------------------------------------------------
# Supply stacks at markers
# ---------------------------------------------------------------------------
# The V2 to V4 vias of a supply net, grouped by stack centre
proc supply_stacks {net_name} {
    set stacks [dict create]
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {[[$via getBottomLayer] getName] ni {M2 M3 M4}} continue
            set key [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            dict lappend stacks $key $box
        }
    }
    return $stacks
}

proc boxes_touch {box x1 y1 x2 y2} {
    expr {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1}
}

set supply_layers {M2 M3 M4 M5 V2 V3 V4}
set stacks [dict create VDD [supply_stacks VDD] VSS [supply_stacks VSS]]
set removed_stacks 0
set rip [dict create]
# The channels are 11.52 um wide, so another stack on the same rail within
# 12 um feeds the rail's stretch of the channel
set feed_reach [expr {12 * $dbu}]
foreach marker $markers {
    set supply {}
    set signals {}
    foreach net [dict get $marker nets] {
        if {$net in {VDD VSS}} { lappend supply $net } else { lappend signals $net }
    }
    set cleared 0
    if {[llength $supply] == 1 && [dict get $marker layer] in $supply_layers} {
        lassign [dict get $marker box] x1 y1 x2 y2
        set margin 0.05
        lassign [lmap v [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
            { expr {round($v * $dbu)} }] bx1 by1 bx2 by2
        set net [lindex $supply 0]
        set net_stacks [dict get $stacks $net]
        set hits {}
        dict for {centre boxes} $net_stacks {
            foreach box $boxes {
                if {[boxes_touch $box $bx1 $by1 $bx2 $by2]} { lappend hits $centre; break }
            }
        }
        if {[llength $hits] == 1} {
            lassign [lindex $hits 0] cx cy
            set fed 0
            dict for {centre boxes} $net_stacks {
                lassign $centre ox oy
                if {$oy == $cy && $ox != $cx && abs($ox - $cx) <= $feed_reach} { set fed 1; break }
            }
            if {$fed} {
                foreach box [dict get $net_stacks [lindex $hits 0]] { odb::dbSBox_destroy $box }
                dict unset net_stacks [lindex $hits 0]
                dict set stacks $net $net_stacks
                incr removed_stacks
                set cleared 1
                puts [format "eco: %s stack at (%.3f, %.3f) taken out for %s on %s" $net \
                    [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [dict get $marker type] [dict get $marker layer]]
            }
        } elseif {[llength $hits] > 1} {
            # Two stacks under one marker: both feed the rail, so neither goes
            puts "eco: [llength $hits] $net stacks under one [dict get $marker type] marker; its signal nets are routed again"
        }
    }
    if {!$cleared} {
        if {$signals eq ""} { error "eco: a marker with no signal net that no stack removal clears: $marker" }
        foreach name $signals { dict set rip $name 1 }
    }
}
puts "eco: $removed_stacks supply stacks taken out, [dict size $rip] signal nets to route again"

# ---------------------------------------------------------------------------
# Reroute
# ---------------------------------------------------------------------------
# The nets keep their guides in the database, so the detailed router routes
# them again inside them, with every other wire kept.
set violations 0
if {[dict size $rip] > 0} {
    foreach name [dict keys $rip] {
        # The router's report writes some names with their escapes and
        # some without
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\[ \\[ \] \\]} $name]] }
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net eq "NULL"} { error "eco: marker source $name is no net of the design" }
        if {[llength [$net getGuides]] == 0} { error "eco: net $name has no guides to route again from" }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    detailed_layers
    detailed_route \
        -output_drc           $reports/${output}_drc.rpt \
        -drc_report_iter_step 1 \
        -droute_end_iter      20 \
        -verbose              1
    set violations [llength [read_markers $reports/${output}_drc.rpt]]
} else {
    # No wire moved: the route's markers are all cleared by the removals
    set channel [open $reports/${output}_drc.rpt w]
    close $channel
}
set antenna_nets [check_antennas -report_file $reports/${output}_antenna.txt]

set channel [open $reports/${output}_drc.txt w]
puts $channel [format "%-30s %d" "route markers" [llength $markers]]
puts $channel [format "%-30s %d" "supply stacks taken out" $removed_stacks]
puts $channel [format "%-30s %d" "nets routed again" [dict size $rip]]
puts $channel [format "%-30s %d" "router violations" $violations]
puts $channel [format "%-30s %d" "nets breaking antenna rules" $antenna_nets]
close $channel
if {$violations > 0 || $antenna_nets > 0} {
    write_db $build_dir/${output}_failed.odb
    error "eco: $violations router violations and $antenna_nets antenna nets left, see $reports/${output}_drc.rpt"
}

# ---------------------------------------------------------------------------
# Database, parasitics and reports
# ---------------------------------------------------------------------------
write_stage $output
extract_corners $build_dir/$output.spef
read_sdc $sdc_file
free_scan_enable
set channel [open $reports/${output}_summary.txt w]
puts $channel "before the ECO  $before"
puts $channel "after the ECO   [slack_line]"
close $channel
write_cell_mix $reports/${output}_cells.txt
