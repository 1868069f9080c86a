# ============================================================================
# flat_timing.tcl
# Flat timing and clock report of one mode and corner
# ============================================================================

# Run in sta by scripts/flat_timing.sh, once per mode and corner. Inputs come
# from the environment: FLAT_TOP, FLAT_NETLISTS, FLAT_SPEF (joined by
# scripts/spef_flatten.py), FLAT_COPIES (instance and partition pairs),
# FLAT_LIBERTY, FLAT_SDC, FLAT_MODE, FLAT_CORNER, FLAT_OUT, and optionally
# FLAT_CROSSINGS and FLAT_GROUPS. The exit status is 1 when a limit is
# missed or the session cannot run.
set failures 0

proc verdict {item passed detail} {
    puts [format "%-4s %-6s %-5s %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $::mode $::corner $item $detail]
    if {!$passed} { incr ::failures }
}

proc finish {} {
    exit [expr {$::failures > 0}]
}

set mode   [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "?"}]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "?"}]

proc run_session {} {
uplevel #0 {
source flow/platform.tcl
set top     $::env(FLAT_TOP)
set out     $::env(FLAT_OUT)
set copies  $::env(FLAT_COPIES)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
# The kit's message filters use an OpenROAD command that sta lacks, so a
# failure to source them is ignored
define_corners $corner
catch {source $kit_dir/liberty_suppressions.tcl}
# Sign-off reads its own copies of the sequential views, in which a clock
# gate passes the clock whatever its test enable. With the kit's views and
# scan_en held at 1, the SDC would take its port reference from the ungated
# registers alone, so those copies are read wherever they exist.
if {![file isdirectory $::env(FLAT_LIBERTY)]} { error "no sign-off Liberty folder $::env(FLAT_LIBERTY)" }
foreach lib [concat [cell_libs $corner] [sram_libs]] {
    if {[file exists $::env(FLAT_LIBERTY)$lib]} { set lib $::env(FLAT_LIBERTY)$lib }
    read_liberty -corner $corner $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
if {![link_design $top]} { error "cannot link $top" }
read_spef -corner $corner $::env(FLAT_SPEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The partitions' SRAMs have a typical view only and take twice the cell
# derate, as in their own constraints; the top's SDC names only its own.
set sram_cells [get_lib_cells -quiet [lmap master $sram_masters { string cat */$master }]]
if {[llength $sram_cells] > 0} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late  1.10 -cell_delay $sram_cells
}

# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1, which would leave every gated register untimed in shift mode.
# The scan enable is held at the flops' SE pins instead.
if {$mode eq "shift" && [get_ports -quiet scan_en] ne ""} {
    unset_case_analysis [get_ports scan_en]
    set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH*"]
    if {[llength $scan_flops] > 0} {
        set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
    }
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# A driver without parasitics counts only where its net has a load: unread
# inputs and unused SRAM outputs have none.
set annotation $out/annotation_${mode}_$corner.txt
report_parasitic_annotation -report_unannotated > $annotation
set missing {}
set channel [open $annotation]
while {[gets $channel line] >= 0} {
    if {[regexp {^ (\S+)$} $line -> name]} {
        set object [get_pins -quiet $name]
        if {$object eq ""} { set object [get_ports -quiet $name] }
        if {$object eq ""} { lappend missing $name; continue }
        set net [expr {[get_pins -quiet $name] ne "" ? [get_nets -of_objects $object] : [get_nets -quiet $name]}]
        set loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} { incr loads }
        }
        if {$loads > 0} { lappend missing $name }
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        lappend missing $name
    }
}
close $channel
verdict parasitics [expr {[llength $missing] == 0}] \
    "[llength $missing] loaded pins without extracted wires [lrange $missing 0 3]"

# ---------------------------------------------------------------------------
# Setup and hold
# ---------------------------------------------------------------------------
proc in_ps {seconds} {
    format %.1f [sta::time_sta_ui $seconds]
}
set setup_wns [in_ps [sta::worst_slack_cmd max]]
set setup_tns [in_ps [sta::total_negative_slack_cmd max]]
set hold_wns  [in_ps [sta::worst_slack_cmd min]]
set hold_tns  [in_ps [sta::total_negative_slack_cmd min]]
verdict setup [expr {$setup_wns >= 0}] "WNS $setup_wns ps, TNS $setup_tns ps"
verdict hold  [expr {$hold_wns >= 0}]  "WNS $hold_wns ps, TNS $hold_tns ps"
puts [format "FLAT %-6s %-5s setup WNS %8s TNS %10s   hold WNS %8s TNS %10s ps" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

set paths $out/paths_${mode}_$corner.txt
report_checks -path_delay max -format summary -group_path_count 20 >  $paths
report_checks -path_delay min -format summary -group_path_count 20 >> $paths
report_checks -path_delay max -fields {slew cap fanout} -digits 1  >> $paths
report_checks -path_delay min -fields {slew cap fanout} -digits 1  >> $paths

# ---------------------------------------------------------------------------
# Clock insertion and skew
# ---------------------------------------------------------------------------
# Latency from the clk port to each flop and SRAM clock pin that clk
# reaches, midway between early and late as the port budgets count it.
# Groups: each partition copy, the top's own sinks and its own flops alone,
# each SRAM clock pin and the whole design. Every SRAM must be on clk.
if {$mode eq "func"} {
    set groups [dict create]
    set unclocked {}
    foreach cell [get_cells -hierarchical *] {
        set master [get_property $cell ref_name]
        if {[regexp {^(SDFH|DFF)} $master]} {
            set pins [get_pins -quiet -of_objects $cell -filter "name == CLK"]
        } elseif {$master in $sram_masters} {
            set pins [get_pins -quiet -of_objects $cell -filter "name =~ *clk"]
        } else {
            continue
        }
        set name [get_full_name $cell]
        set group $top
        foreach {instance partition} $copies {
            if {[string first $instance/ $name] == 0} { set group $instance }
        }
        foreach pin $pins {
            if {"clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} {
                if {$master in $sram_masters} { lappend unclocked [get_full_name $pin] }
                continue
            }
            set early [get_property $pin arrival_min_rise]
            set late  [get_property $pin arrival_max_rise]
            if {$early eq "" || $late eq ""} { error "no clock arrival at [get_full_name $pin]" }
            set latency [expr {($early + $late) / 2.0}]
            dict lappend groups $group $latency
            dict lappend groups all $latency
            if {$master in $sram_masters} {
                dict lappend groups "[get_full_name $pin] ($master)" $latency
            } elseif {$group eq $top} {
                dict lappend groups "$top flops" $latency
            }
        }
    }
    if {![dict exists $groups all]} { error "no clock sinks" }
    verdict "sram clocks" [expr {[llength $unclocked] == 0}] \
        "[llength $unclocked] SRAM clock pins without clk [lrange $unclocked 0 3]"

    set report $out/clock_$corner.txt
    set channel [open $report w]
    puts $channel [format "%-60s %-5s %6s %8s %8s %8s %8s" group corner sinks mean min max skew]
    dict for {group values} $groups {
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set summary $group [list $low $high]
        puts $channel [format "%-60s %-5s %6d %8.1f %8.1f %8.1f %8.1f" \
            $group $corner [llength $values] $mean $low $high [expr {$high - $low}]]
    }
    close $channel
    puts [exec cat $report]

    # Limits of the specification: one window under the insertion cap at SS,
    # flat skew, and skew inside each partition
    lassign [dict get $summary all] low high
    if {$corner eq "slow"} {
        verdict insertion [expr {$high <= 595.0}] [format "%.1f ps at most, limit 595" $high]
    }
    set flat_limit [expr {[llength $copies] == 0 && $top ne "evf_top" ? 80.0 : 100.0}]
    verdict skew [expr {$high - $low <= $flat_limit}] \
        [format "%.1f ps over every sink, limit %.0f" [expr {$high - $low}] $flat_limit]
    foreach {instance partition} $copies {
        if {![dict exists $summary $instance]} {
            verdict "skew $instance" 0 "no clock sinks"
            continue
        }
        lassign [dict get $summary $instance] low high
        verdict "skew $instance" [expr {$high - $low <= 80.0}] \
            [format "%.1f ps inside the partition, limit 80" [expr {$high - $low}]]
    }
}

# ---------------------------------------------------------------------------
# Partition crossings
# ---------------------------------------------------------------------------
# Worst setup and hold of each group of FLAT_CROSSINGS, from the registers
# under one set of instances to those under another. A register belongs to
# a pattern that matches its name or an instance path above it, and every
# pattern must match some register.
proc path_slack {ends} {
    if {[llength $ends] == 0} { return [list none - -] }
    set end [lindex $ends 0]
    set start [[[$end path] start_path] pin]
    list [in_ps [$end slack]] [get_full_name $start] [get_full_name [$end pin]]
}

if {$mode eq "func" && [info exists ::env(FLAT_CROSSINGS)] && $::env(FLAT_CROSSINGS) ne ""} {
    set channel [open $::env(FLAT_CROSSINGS)]
    set rows [regsub -all -line {^\s*#.*$} [read $channel] ""]
    close $channel

    set register_names {}
    foreach cell [all_registers -cells] {
        lappend register_names [list [string map {\\ ""} [get_full_name $cell]] $cell]
    }
    proc registers_under {patterns} {
        set found {}
        foreach pattern $patterns {
            set matched 0
            foreach item $::register_names {
                set name [lindex $item 0]
                if {[string match $pattern $name] || [string match $pattern/* $name]} {
                    lappend found [lindex $item 1]
                    set matched 1
                }
            }
            if {!$matched} { error "no register under $pattern" }
        }
        return $found
    }

    set channel [open $out/crossings_$corner.txt w]
    foreach {group from to} $rows {
        set launch  [registers_under $from]
        set capture [registers_under $to]
        set setup [path_slack [find_timing_paths -from $launch -to $capture -path_delay max -group_path_count 1]]
        set hold  [path_slack [find_timing_paths -from $launch -to $capture -path_delay min -group_path_count 1]]
        puts $channel [list $group $from $to [llength $launch] [llength $capture] {*}$setup {*}$hold]
    }
    close $channel
}

# ---------------------------------------------------------------------------
# Path groups of the partition boundaries
# ---------------------------------------------------------------------------
# With FLAT_GROUPS, the worst setup and hold of the paths into and out of
# each partition copy, for scripts/views_vs_flat.sh
if {[info exists ::env(FLAT_GROUPS)] && $::env(FLAT_GROUPS)} {
    foreach {instance partition} $copies {
        group_path -name into_$instance   -through [get_pins $instance/* -filter "direction == input"]
        group_path -name out_of_$instance -through [get_pins $instance/* -filter "direction == output"]
    }
    set channel [open $out/groups_${mode}_$corner.txt w]
    foreach {instance partition} $copies {
        foreach group [list into_$instance out_of_$instance] {
            set setup [path_slack [find_timing_paths -path_group $group -path_delay max -group_path_count 1]]
            set hold  [path_slack [find_timing_paths -path_group $group -path_delay min -group_path_count 1]]
            puts $channel [list $group {*}$setup {*}$hold]
        }
    }
    close $channel
}
}
}

if {[catch run_session message]} {
    verdict session 0 [lindex [split $message \n] 0]
}
finish
