# ============================================================================
# eco.tcl
# Timing repair on extracted wires and reroute
# ============================================================================

source flow/session.tcl
source flow/corners.tcl

set ::clock_tree_built 1
set reports $build_dir/reports

# A round reads one routed stage and writes the next, so that a second
# round repairs what the first one's reroute left
set input  [expr {[info exists ::env(ECO_INPUT)]  ? $::env(ECO_INPUT)  : "5_route"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_1_eco"}]

# ---------------------------------------------------------------------------
# Routed database and its parasitics
# ---------------------------------------------------------------------------
# New and changed nets take the placement estimate. Every routed net keeps
# the route's extraction, read into each corner, since one read leaves the
# fast corner on the slow wires.
load_corners $build_dir/$input.odb
if {$level eq "evf_top"} {
    foreach partition $partitions {
        foreach corner {slow fast} {
            read_liberty -corner $corner $partition_root/$partition/views/${partition}_$corner.lib
        }
    }
}
set block [ord::get_db_block]
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$input.spef
}
read_sdc $sdc_file
free_scan_enable

# ---------------------------------------------------------------------------
# Netlist before repair
# ---------------------------------------------------------------------------
# Master and placement of every instance, and the pins of every net, so
# that the nets whose pins changed or moved can be found afterwards. A
# master is kept without its threshold flavour, since a swap between
# flavours keeps the footprint and the wires.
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

proc slack_line {} {
    format "setup WNS %.1f TNS %.1f  hold WNS %.1f TNS %.1f ps" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
}
set before [slack_line]
puts "eco: before repair, $before"

# ---------------------------------------------------------------------------
# Slew, capacitance and setup
# ---------------------------------------------------------------------------
# The hold margin covers the few ps that flat timing finds worse than the
# partition alone.
set hold_margin 5.0

route_layers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

# Shift mode has port budgets of its own, counted from a register that its
# SDC chooses in the same way as the functional one, so its hold is
# repaired in that mode. Its 10 ns period guards no functional setup, so
# this comes first, and the functional setup repair below sees its buffers.
set ::env(SIGNOFF_MODE) shift
read_sdc $sdc_file
free_scan_enable
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
free_scan_enable
puts "eco: after hold repair in shift mode, [slack_line]"

repair_timing -setup -repair_tns 100 -max_passes 4

# ---------------------------------------------------------------------------
# Hold
# ---------------------------------------------------------------------------
# A logic cell's RVT twin has its footprint and pins, so the swap keeps
# every wire. Cells on paths that miss hold are swapped first, where their
# setup slack pays for it, and only what is left takes delay buffers.
set setup_reserve 40.0

# A cell is swapped when a path through its output misses hold and every
# path through it keeps the setup reserve. Clock cells are left alone.
proc drives_clock {cell} {
    if {[regexp {(^|/)(clkbuf|clock_delay)} [get_full_name $cell]]} { return 1 }
    foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc swap_for_hold {} {
    set swapped 0
    foreach cell [get_cells -hierarchical *] {
        if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [get_property $cell ref_name] -> base]} continue
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE|TAP|FILLER|DECAP)} $base] || [drives_clock $cell]} continue
        set twin [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_R] 0]
        if {$twin eq ""} continue
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set hold  [get_property $pin slack_min]
            set setup [get_property $pin slack_max]
            if {$hold eq "INF" || $hold >= $::hold_margin || $setup < $::setup_reserve} continue
            replace_cell $cell $twin
            incr swapped
            break
        }
    }
    return $swapped
}

set swaps 0
for {set round 0} {$round < 4} {incr round} {
    set count [swap_for_hold]
    incr swaps $count
    if {$count == 0} break
}
puts "eco: $swaps cells swapped to RVT for hold, [slack_line]"

repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10

puts "eco: after hold repair, [slack_line]"

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------
# Only new and resized cells may move: the rest are locked around the
# legalizer, so that their wires stay valid.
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

# ---------------------------------------------------------------------------
# Touched nets
# ---------------------------------------------------------------------------
# A net is touched when one of its pins is new, changed or moved; the
# incremental global route gives it new guides.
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
# With nothing touched the routed database stands as it is. Otherwise the
# touched nets get new guides from the incremental global route, and every
# signal net is routed again from its guides. With the untouched wires
# kept, the router stopped on DRT-1231, no access point at the scan input
# of a flop that the ECO had not touched (run 7, and twice in run 12d),
# and after those nets were rerouted too it stayed at 787 spacing
# violations on M1 and M2 for 64 passes (run 12d). A full reroute ended
# clean in each of three rounds.
set violations 0
set antenna_nets 0
if {[dict size $touched] > 0} {
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -verbose -congestion_report_file $reports/${output}_congestion.rpt
    detailed_layers
    detailed_route \
        -output_drc      $reports/${output}_drc.rpt \
        -droute_end_iter 64 \
        -verbose         1
    if {[file exists $reports/${output}_drc.rpt]} {
        set drc [open $reports/${output}_drc.rpt]
        set violations [regexp -all -line {^\s*violation type:} [read $drc]]
        close $drc
    }
    set antenna_nets [check_antennas -report_file $reports/${output}_antenna.txt]
} else {
    global_route -end_incremental
}

set channel [open $reports/${output}_drc.txt w]
puts $channel [format "%-30s %d" "changed instances" $changed_instances]
puts $channel [format "%-30s %d" "nets with new guides" [dict size $touched]]
puts $channel [format "%-30s %d" "router violations" $violations]
puts $channel [format "%-30s %d" "nets breaking antenna rules" $antenna_nets]
close $channel
if {$violations > 0} { error "eco: $violations router violations, see $reports/${output}_drc.rpt" }
if {$antenna_nets > 0} { error "eco: $antenna_nets nets break antenna rules" }

# ---------------------------------------------------------------------------
# Database, parasitics and reports
# ---------------------------------------------------------------------------
write_stage $output
extract_corners $build_dir/$output.spef
read_sdc $sdc_file
free_scan_enable
set channel [open $reports/${output}_summary.txt w]
puts $channel "before repair  $before"
puts $channel "after reroute  [slack_line]"
close $channel
write_cell_mix $reports/${output}_cells.txt
