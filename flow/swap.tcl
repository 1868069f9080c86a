# ============================================================================
# swap.tcl
# Threshold swaps on the routed database
# ============================================================================

source flow/session.tcl
source flow/corners.tcl

set ::clock_tree_built 1
set reports $build_dir/reports

# The stage runs after the last ECO round and, at the top, again after the
# fix stage, whose reroute of every signal net moves the extracted timing
set input  [expr {[info exists ::env(SWAP_INPUT)]  ? $::env(SWAP_INPUT)  : "5_1_eco"}]
set output [expr {[info exists ::env(SWAP_OUTPUT)] ? $::env(SWAP_OUTPUT) : "5_2_swap"}]

# ---------------------------------------------------------------------------
# Routed database and its parasitics
# ---------------------------------------------------------------------------
# A cell's twins in the other threshold flavours share its footprint and
# pins, so a swap keeps every wire and the ECO's extraction still holds.
load_corners $build_dir/$input.odb
if {$level eq "evf_top"} {
    foreach partition $partitions {
        foreach corner {slow fast} {
            read_liberty -corner $corner $partition_root/$partition/views/${partition}_$corner.lib
        }
    }
}
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$input.spef
}

proc read_mode {mode} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $::sdc_file
}

proc slack_line {} {
    format "setup WNS %.1f TNS %.1f  hold WNS %.1f TNS %.1f ps  slew violations %d" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
        [sta::max_slew_violation_count]
}

# ---------------------------------------------------------------------------
# Candidates
# ---------------------------------------------------------------------------
# Every cell but clock cells, clock gates, tie and physical cells may
# move between RVT, LVT and SLVT, one flavour a step.
set hold_margin  5.0
set setup_reserve 10.0
set faster {R L L SL}
set slower {SL L L R}

proc drives_clock {cell} {
    if {[regexp {(^|/)(clkbuf|clock_delay)} [get_full_name $cell]]} { return 1 }
    foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc twin {cell steps} {
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> base flavour]} { return "" }
    if {![dict exists $steps $flavour]} { return "" }
    if {[regexp {^(ICG|TIE|TAP|FILLER|DECAP)} $base] || [drives_clock $cell]} { return "" }
    lindex [get_lib_cells -quiet */${base}_ASAP7_75t_[dict get $steps $flavour]] 0
}

proc pin_slack {cell property} {
    set worst INF
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin $property]
        if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} { set worst $slack }
    }
    return $worst
}

proc hold_slack {cell} { pin_slack $cell slack_min }
proc setup_slack {cell} { pin_slack $cell slack_max }

# Each swap is followed by a full timing update. With only the swapped
# cell's and the endpoint's slacks asked for, the timer's incremental
# update read setup WNS -772 ps after the tile's 87 hold swaps, where a
# fresh session and sign-off read +31.3 ps (run 13a); with the update
# after every swap the same swaps read +31.3 ps in the stage too.
proc swap_to {cell lib_cell} {
    replace_cell $cell $lib_cell
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
}

# A swap to a faster flavour that leaves hold below the margin, or one to
# a slower flavour that leaves setup below its reserve, is taken back, and
# so is any swap that does not improve the measure
set swapped [dict create]
proc try_swap {cell measure {steps ""}} {
    if {$steps eq ""} { set steps $::faster }
    set twin [twin $cell $steps]
    if {$twin eq ""} { return 0 }
    set original [get_property $cell ref_name]
    set before [uplevel 1 $measure]
    swap_to $cell $twin
    if {$steps eq $::faster} {
        set guard [hold_slack $cell]
        set limit $::hold_margin
    } else {
        set guard [setup_slack $cell]
        set limit $::setup_reserve
    }
    set after [uplevel 1 $measure]
    if {($guard ne "INF" && $guard < $limit) || $after <= $before} {
        swap_to $cell [lindex [get_lib_cells */$original] 0]
        return 0
    }
    if {![dict exists $::swapped [get_full_name $cell]]} { dict set ::swapped [get_full_name $cell] $original }
    return 1
}

proc endpoint_slack {name {property slack_max}} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports $name] }
    get_property $pin $property
}

# Paths below a slack, by the names of their pins, endpoint first, since
# path objects die with the first swap
proc failing_paths {delay {below 0}} {
    set paths {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 500 -endpoint_path_count 1 -slack_max $below] {
        lappend paths [lmap pin [[$path path] pins] { get_full_name $pin }]
    }
    return $paths
}

read_mode func
set before [slack_line]
puts "swap: before, $before"

# ---------------------------------------------------------------------------
# Hold
# ---------------------------------------------------------------------------
# Along each path below the hold margin, a data cell with setup to spare
# is swapped one flavour slower. The margin covers the few ps by which flat
# timing reads a partition's hold worse than the partition alone; the
# tile's route left 0.5 ps at FF after swaps to zero alone (run 13a).
set hold_swaps 0
for {set round 0} {$round < 4} {incr round} {
    set gained 0
    foreach names [failing_paths min $hold_margin] {
        set endpoint [lindex $names 0]
        foreach name $names {
            set cell [get_cells -quiet -of_objects [get_pins -quiet $name]]
            if {$cell eq ""} continue
            if {[try_swap $cell [list endpoint_slack $endpoint slack_min] $slower]} {
                incr gained
                if {[endpoint_slack $endpoint slack_min] >= $hold_margin} break
            }
        }
    }
    incr hold_swaps $gained
    if {$gained == 0} break
}
puts "swap: $hold_swaps cells swapped for hold, [slack_line]"

# ---------------------------------------------------------------------------
# Setup
# ---------------------------------------------------------------------------
# Along each failing path, from the endpoint back, a cell is swapped one
# flavour faster when the path's slack gains by it
set setup_swaps 0
for {set round 0} {$round < 6} {incr round} {
    set gained 0
    foreach names [failing_paths max] {
        set endpoint [lindex $names 0]
        foreach name $names {
            set cell [get_cells -quiet -of_objects [get_pins -quiet $name]]
            if {$cell eq ""} continue
            if {[try_swap $cell [list endpoint_slack $endpoint]]} {
                incr gained
                if {[endpoint_slack $endpoint] >= 0} break
            }
        }
    }
    incr setup_swaps $gained
    if {$gained == 0} break
}
puts "swap: $setup_swaps cells swapped for setup, [slack_line]"

# ---------------------------------------------------------------------------
# Slew
# ---------------------------------------------------------------------------
# The driver of each pin over its limit is swapped as far as SLVT while
# the pin's slew improves
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+(-\S+) \(VIOLATED\)$} $line -> pin slack]} { lappend pins $pin $slack }
    }
    return $pins
}

set slew_swaps 0
foreach {name slack} [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set measure [list apply {{name} {
        foreach {pin slack} [slew_violators] { if {$pin eq $name} { return $slack } }
        return 0.0
    }} $name]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        while {[try_swap $cell $measure]} { incr slew_swaps }
    }
}
puts "swap: $slew_swaps cells swapped for slew, [slack_line]"

# ---------------------------------------------------------------------------
# Shift mode
# ---------------------------------------------------------------------------
# The shift paths' hold is checked on the same cells, and a swap that
# breaks it goes back. Read after the functional constraints, shift mode's
# setup reads -4463 ps where a fresh session reads +4424 ps, since the
# first mode's port budgets stay; the stage reads only hold there, which
# read +5.7 ps against +5.0 ps in a fresh session (tile, run 13a).
read_mode shift
set reverted 0
dict for {name original} $swapped {
    set cell [get_cells $name]
    set hold [hold_slack $cell]
    if {$hold ne "INF" && $hold < $hold_margin} {
        swap_to $cell [lindex [get_lib_cells */$original] 0]
        dict unset swapped $name
        incr reverted
    }
}
puts "swap: shift mode, $reverted swaps taken back, [slack_line]"
read_mode func
puts "swap: after, [slack_line]"

# ---------------------------------------------------------------------------
# Database and record
# ---------------------------------------------------------------------------
write_stage $output
file copy -force $build_dir/$input.spef $build_dir/$output.spef
set channel [open $reports/$output.txt w]
puts $channel "before  $before"
puts $channel "after   [slack_line]"
puts $channel ""
dict for {name original} $swapped {
    puts $channel [format "%-60s %-28s %s" $name $original [get_property [get_cells $name] ref_name]]
}
close $channel
write_cell_mix $reports/${output}_cells.txt
