# ============================================================================
# evf_top.eco.tcl
# Slice ECO: the markers that the bounded detailed route leaves, and the
# timing of its extracted wires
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
#   - every other marker's signal nets are routed again
#
# Hold is repaired by buffers on the route's extracted wires. The touched
# nets then get guides from an incremental global route, every signal net
# loses its wire, and the detailed router routes the whole top again from
# the guides. With no marker and no hold to repair, the routed database
# passes on unchanged.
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
# New and changed nets take the placement estimate, every routed net the
# route's extraction. The incremental global route is FastRoute's: with
# CUGR's, started before or after the parasitics, the resizer built trees
# from global routes that it did not have (RSZ-0074 on the store's
# _12761_, "found route to 1 pins, expected 7").
route_layers
global_route -start_incremental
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
# Timing on the extracted wires
# ---------------------------------------------------------------------------
# The route's extraction reads setup and hold below what the global routes
# promised (run 35b: setup -45.7 ps at SS into the store's SRAM write
# data, hold -9.8 ps at FF on evaluator inputs into the tiles and on scan
# links). Hold is repaired by buffers here, on the same incremental route
# as the markers' nets; the swap stage then closes what threshold swaps
# can. Paths into a partition keep the route stage's
# 16 ps more of hold.
proc flavour_free {master} {
    regsub {_ASAP7_75t_(SL|L|R)$} $master {}
}
proc instance_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [flavour_free [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set instances_before [instance_state]
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}

set hold_margin 5.0
set partition_hold_margin 16.0
set sdc_hold_uncertainty  8.0
# Shift mode is read as sign-off reads it, with scan_en held; functional
# mode leaves it free, as the other stages do
proc read_mode {mode} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $::sdc_file
    if {$mode eq "func"} { free_scan_enable }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || [$inst findITerm clk] eq "NULL"} continue
        set_clock_uncertainty -hold [expr {$::sdc_hold_uncertainty + $::partition_hold_margin}] [get_pins [$inst getName]/clk]
    }
}

read_mode shift
puts "eco: shift mode, [slack_line]"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
read_mode func
puts "eco: functional mode, [slack_line]"
# No setup repair here: in this session repair_timing -setup stopped on
# RSZ-0074 (a tree from global routes that it did not have, on the store's
# _12761_) with either global router's incremental route open, so setup is
# left to the swap stage's threshold swaps.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
puts "eco: after hold repair, [slack_line]"

# Only new and resized cells may move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $instances_before $name]} continue
    if {[lindex [dict get $instances_before $name] 0] ne [flavour_free [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# A net is touched when one of its pins is new, changed or moved
set changed_instances 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [flavour_free [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $instances_before $name] && [dict get $instances_before $name] eq $state} continue
    incr changed_instances
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
puts "eco: $changed_instances new, resized or moved instances, [dict size $touched] nets touched"

# ---------------------------------------------------------------------------
# Reroute
# ---------------------------------------------------------------------------
# The touched nets get guides from the incremental global route, and then
# every signal net loses its wire and the detailed router routes the whole
# top again from the guides, as the partitions' ECO stage does. With the
# untouched wires kept, the router stopped on DRT-1231 at pins that the
# ECO had not touched and stood at 912 markers after two passes of its
# third start (run 35c); with only one marker's net routed again it left
# 455 markers, 404 of them M1 and M2 spacing to the supply rails across the
# die (run 35d). The full route from run 35b's guides ended at one marker.
# A pin that the router finds no access point for (DRT-1231) is still
# handled: its net's wire is taken off again and the route runs again, up
# to four times.
# With no marker from the route and nothing that the repair changed, the
# routed database passes on as it is: routing every signal net again from
# its guides would only repeat the route stage's detailed route
if {[llength $markers] == 0 && $changed_instances == 0 && [dict size $touched] == 0} {
    file copy -force $build_dir/$input.odb $build_dir/$output.odb
    file copy -force $build_dir/$input.spef $build_dir/$output.spef
    set channel [open $reports/${output}_drc.rpt w]
    close $channel
    set channel [open $reports/${output}_drc.txt w]
    puts $channel [format "%-30s %d" "route markers" 0]
    puts $channel [format "%-30s %d" "instances new or changed" 0]
    puts $channel [format "%-30s %d" "signal nets routed again" 0]
    puts $channel "the route stage's database passes on unchanged"
    close $channel
    set channel [open $reports/${output}_summary.txt w]
    puts $channel "before the ECO  $before"
    puts $channel "after the ECO   unchanged: no marker and nothing to repair"
    close $channel
    puts "eco: no marker and nothing to repair; $input passes on as $output"
    exit
}

proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
proc find_net {name} {
    # The router's report writes some names with their escapes and some
    # without
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\[ \\[ \] \\]} $name]] }
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { error "eco: $name is no net of the design" }
    return $net
}
foreach name [dict keys $rip] {
    set net [find_net $name]
    if {[llength [$net getGuides]] == 0} { error "eco: net $name has no guides to route again from" }
    destroy_wire $net
}
dict for {name net} $touched { destroy_wire $net }
global_route -end_incremental -verbose -congestion_report_file $reports/${output}_congestion.rpt
# Every routed signal net must have guides to be routed again from
set unguided 0
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[llength [$net getGuides]] == 0} {
        puts "eco: routed net [$net getName] has no guides"
        incr unguided
        continue
    }
    destroy_wire $net
    incr rerouted
}
if {$unguided > 0} { error "eco: $unguided routed nets have no guides to route again from" }
puts "eco: $rerouted signal nets lose their wires and are routed again from their guides"
set log_file $build_dir/logs/${output}.log
set violations 0
if {$rerouted + [dict size $touched] > 0} {
    detailed_layers
    for {set attempt 1} {1} {incr attempt} {
        set failed [catch {
            detailed_route \
                -output_drc           $reports/${output}_drc.rpt \
                -drc_report_iter_step 1 \
                -droute_end_iter      20 \
                -verbose              1
        } message]
        if {!$failed} break
        if {$attempt >= 4 || ![string match *DRT-1231* $message]} { error $message }
        # The message reaches the stage's standard output (<stage>.out)
        # before its log
        set pins {}
        foreach file [list $log_file [file rootname $log_file].out] {
            if {![file exists $file]} continue
            set channel [open $file]
            lappend pins {*}[regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
            close $channel
        }
        if {$pins eq ""} { error "eco: DRT-1231 without a pin in $log_file or its .out" }
        # Every pin named so far loses its net's wire: one route can name
        # several before it stops
        foreach {match pin_name} $pins {
            regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
            if {$inst eq "NULL"} { error "eco: DRT-1231 pin $pin_name on no instance" }
            set net [[$inst findITerm $term_name] getNet]
            puts "eco: DRT-1231 at $pin_name, net [$net getName] loses its wire too (attempt $attempt)"
            destroy_wire $net
        }
    }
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
puts $channel [format "%-30s %d" "markers' nets routed again" [dict size $rip]]
puts $channel [format "%-30s %d" "instances new or changed" $changed_instances]
puts $channel [format "%-30s %d" "touched nets" [dict size $touched]]
puts $channel [format "%-30s %d" "signal nets routed again" $rerouted]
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
