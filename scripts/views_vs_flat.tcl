# ============================================================================
# views_vs_flat.tcl
# Top timed on partition views against flat timing
# ============================================================================

# Run in sta by scripts/views_vs_flat.sh, once per mode and corner. Inputs
# come from the environment: VIEWS_TOP, VIEWS_NETLIST, VIEWS_SPEF,
# VIEWS_PARTITIONS, VIEWS_LIBS (their models of this mode and corner),
# VIEWS_SDC, VIEWS_MODE, VIEWS_CORNER, VIEWS_FLAT (the flat groups of this
# mode and corner) and VIEWS_OUT. The exit status is 1 when a group differs
# by more than the margin or the session cannot run.
set failures 0

# A partition's model keeps one delay per arc, taken from the late
# analysis, so a hold path out of the partition is timed on the late delay
# inside it. The model's setup and hold constraints carry no OCV, and its
# pins take ideal slews. Views and flat timing therefore differ on each
# crossing by a few per cent of the delay inside the partition. On the
# top's clock-tree database of run 13c, with estimated wires, and the
# partitions of runs 13a and 13b, they differed by up to 25 ps on hold and
# 33 ps on setup at SS in mode func (a tile's clock-to-output arc reads
# 400 ps where its early path takes 378 ps), and by 109 ps on the
# shift-mode setup of the scan enable, whose tree inside a tile is about
# 2 ns long. Setup may therefore differ by 5% of the clk period (44 ps in
# func, 500 ps in shift) and hold by 30 ps. Fast models written with the
# slow corner loaded moved the fast hold slacks by 72 to 185 ps on the same
# database.
set hold_margin 30.0
set setup_share 0.05

proc verdict {item passed detail} {
    puts [format "%-4s %-6s %-5s %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $::mode $::corner $item $detail]
    if {!$passed} { incr ::failures }
}

set mode   [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : "?"}]
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : "?"}]

proc run_session {} {
uplevel #0 {
source flow/platform.tcl
set top $::env(VIEWS_TOP)
set out $::env(VIEWS_OUT)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
# The kit's message filters use an OpenROAD command that sta lacks, so a
# failure to source them is ignored
define_corners $corner
catch {source $kit_dir/liberty_suppressions.tcl}
foreach lib [concat [cell_libs $corner] [sram_libs] $::env(VIEWS_LIBS)] {
    read_liberty -corner $corner $lib
}
read_verilog $::env(VIEWS_NETLIST)
if {![link_design $top]} { error "cannot link $top" }
read_spef -corner $corner $::env(VIEWS_SPEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# As in the flat timing, the scan enable is held at the flops' SE pins in
# shift mode, since OpenSTA passes no clock edge through a clock gate whose
# test enable is held at 1
if {$mode eq "shift" && [get_ports -quiet scan_en] ne ""} {
    unset_case_analysis [get_ports scan_en]
    set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
    if {[llength $scan_flops] > 0} {
        set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
    }
}

# ---------------------------------------------------------------------------
# Path groups of the partition boundaries
# ---------------------------------------------------------------------------
# Paths into a copy end at its model's input pins, and paths out of it pass
# its output pins
set copies {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] in $::env(VIEWS_PARTITIONS)} { lappend copies [get_full_name $cell] }
}
if {[llength $copies] == 0} { error "$top holds no partition copy" }
foreach instance $copies {
    group_path -name into_$instance   -to      [get_pins $instance/* -filter "direction == input"]
    group_path -name out_of_$instance -through [get_pins $instance/* -filter "direction == output"]
}

proc in_ps {seconds} {
    format %.1f [sta::time_sta_ui $seconds]
}
proc path_slack {ends} {
    if {[llength $ends] == 0} { return [list none - -] }
    set end [lindex $ends 0]
    set start [[[$end path] start_path] pin]
    list [in_ps [$end slack]] [get_full_name $start] [get_full_name [$end pin]]
}

set views {}
set channel [open $out/groups_${mode}_$corner.txt w]
foreach instance $copies {
    foreach group [list into_$instance out_of_$instance] {
        set setup [path_slack [find_timing_paths -path_group $group -path_delay max -group_path_count 1]]
        set hold  [path_slack [find_timing_paths -path_group $group -path_delay min -group_path_count 1]]
        puts $channel [list $group {*}$setup {*}$hold]
        dict set views $group [list [lindex $setup 0] [lindex $hold 0]]
    }
}
close $channel

# ---------------------------------------------------------------------------
# Against the flat timing
# ---------------------------------------------------------------------------
set flat {}
set channel [open $::env(VIEWS_FLAT)]
foreach line [split [string trim [read $channel]] \n] {
    if {[catch {llength $line} count] || $count != 7} { error "cannot read \"$line\" in $::env(VIEWS_FLAT)" }
    dict set flat [lindex $line 0] [list [lindex $line 1] [lindex $line 4]]
}
close $channel

set setup_margin [expr {$setup_share * [get_property [get_clocks clk] period]}]

proc compare {item flat_slack view_slack margin} {
    if {$flat_slack eq "none" && $view_slack eq "none"} {
        verdict $item 1 "no path in either"
    } elseif {$flat_slack eq "none" || $view_slack eq "none"} {
        verdict $item 0 "flat $flat_slack, views $view_slack ps"
    } else {
        set difference [expr {$view_slack - $flat_slack}]
        verdict $item [expr {abs($difference) <= $margin}] \
            [format "flat %8.1f  views %8.1f  difference %+7.1f ps, margin %.0f" $flat_slack $view_slack $difference $margin]
    }
}

foreach group [lsort -unique [concat [dict keys $flat] [dict keys $views]]] {
    if {![dict exists $flat $group]}  { verdict $group 0 "not in the flat timing"; continue }
    if {![dict exists $views $group]} { verdict $group 0 "not in the timing on views"; continue }
    lassign [dict get $flat $group] flat_setup flat_hold
    lassign [dict get $views $group] view_setup view_hold
    compare "$group setup" $flat_setup $view_setup $setup_margin
    compare "$group hold"  $flat_hold  $view_hold  $hold_margin
}
}
}

if {[catch run_session message]} {
    verdict session 0 [lindex [split $message \n] 0]
}
exit [expr {$failures > 0}]
