# ============================================================================
# port_budgets.tcl
# Partition crossings and reference registers at one corner
# ============================================================================

# Run in openroad from the project's root, once per level and corner. Inputs
# come from the environment: BUDGET_LEVEL, BUDGET_ODB, BUDGET_SPEF (empty for
# placement estimates), BUDGET_CORNER (slow or fast), BUDGET_OUT and
# BUDGET_VIEWS (the folder above the partitions' views, default build). At the
# top it writes every partition pin's worst crossing of both sides, at a
# partition its reference register's early and late latency.
source flow/platform.tcl
source flow/levels.tcl

set level  $::env(BUDGET_LEVEL)
set corner $::env(BUDGET_CORNER)
set spef   $::env(BUDGET_SPEF)
set views  [expr {[info exists ::env(BUDGET_VIEWS)] ? $::env(BUDGET_VIEWS) : "build"}]

source $kit_dir/liberty_suppressions.tcl
foreach lib [concat [cell_libs $corner] [sram_libs]] {
    read_liberty $lib
}
if {$level eq "evf_top"} {
    foreach partition $partitions {
        read_liberty $views/$partition/views/${partition}_$corner.lib
    }
}
read_db $::env(BUDGET_ODB)

if {$spef eq ""} {
    source $kit_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    # Sign-off's extraction names hierarchy with its own divider
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source constraints/$level.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::worst_slack_cmd min
sta::worst_slack_cmd max

proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

# Latency of the rising clock edge, earliest or latest
proc rise_latency {pin side} {
    set found {}
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
        if {[lindex $key 0] eq "clk" && [lindex $key 2] eq "rise"} { lappend found $time }
    }
    if {![llength $found]} { return "" }
    ps [tcl::mathfunc::$side {*}$found]
}

set out [open $::env(BUDGET_OUT) w]

# ---------------------------------------------------------------------------
# Reference register of a partition
# ---------------------------------------------------------------------------
if {$level ne "evf_top"} {
    foreach {key pin} [array get ::clock_arrival::chosen] {
        puts $out [join [list reference [get_full_name $pin] [rise_latency $pin min] [rise_latency $pin max]] \t]
    }
    close $out
    exit
}

# ---------------------------------------------------------------------------
# Crossings at the top
# ---------------------------------------------------------------------------
# Path ends are written down first, because a latency query starts a new
# search, which frees them.
set rows {}
foreach instance [get_cells -filter "ref_name =~ evf_*"] {
    set name [get_full_name $instance]
    set clock_pin [get_pins $name/clk]
    set inputs {}
    foreach pin [get_pins $name/*] {
        if {[get_property $pin direction] eq "input" && $pin ne $clock_pin} { lappend inputs $pin }
    }
    foreach side {min max} {
        foreach end [sta::find_timing_paths -path_delay $side -to $inputs -group_path_count 1000000 -endpoint_path_count 1] {
            set pins [lmap pin [[$end path] pins] { get_full_name $pin }]
            lappend rows [list $side in [lindex $pins 0] [ps [$end data_arrival_time]] \
                [ps [$end data_required_time]] [ps [$end margin]] $name]
        }
        foreach end [sta::find_timing_paths -path_delay $side -from $clock_pin -group_path_count 1000000 -endpoint_path_count 1] {
            set pin ""
            foreach name_on_path [lmap pin [[$end path] pins] { get_full_name $pin }] {
                if {[string match $name/* $name_on_path]} { set pin $name_on_path; break }
            }
            lappend rows [list $side out $pin [ps [$end data_arrival_time]] \
                [ps [$end data_required_time]] [ps [$end margin]] $name]
        }
    }
}

puts $out [join {side direction pin arrival required margin pin_arrival clock_early clock_late} \t]
foreach row $rows {
    lassign $row side direction pin arrival required margin name
    set pin_arrival ""
    if {$direction eq "out" && $pin ne ""} {
        set path [sta::vertex_worst_arrival_path [lindex [[get_pins $pin] vertices] 0] $side]
        if {$path ne "NULL"} { set pin_arrival [ps [$path arrival]] }
    }
    set clock_pin [get_pins $name/clk]
    puts $out [join [list $side $direction $pin $arrival $required $margin $pin_arrival \
        [rise_latency $clock_pin min] [rise_latency $clock_pin max]] \t]
}
close $out
