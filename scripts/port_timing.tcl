# ============================================================================
# port_timing.tcl
# Worst setup and hold slack of the top's port groups on its routed wires
# ============================================================================

# Run in openroad from the project's root: LEVEL=evf_top THREADS=1
# BUILD_DIR=build/evf_top PARTITION_ROOT=build PORT_SOURCE=6_final
# PORT_OUT=<file> openroad -exit -no_init scripts/port_timing.tcl
# The database and its SPEF are the stage's, the partitions their timing
# models at each corner, in mode func. Each line of PORT_OUT gives a port
# group, its direction, its number of ports, its worst setup slack at SS and its worst
# hold slack at FF and at SS, in ps. A group that matches no port, or has
# no timed path, stops the script with an error.
source flow/session.tcl
source flow/corners.tcl

set source $::env(PORT_SOURCE)
set ::clock_tree_built 1
load_corners $build_dir/$source.odb
foreach partition $partitions {
    foreach corner {slow fast} {
        read_liberty -corner $corner $partition_root/$partition/views/${partition}_$corner.lib
    }
}
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$source.spef
}
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file

#   name                     direction  pattern
set groups {
    evaluator_in             in   {^ev[0-7]_(in_data|in_valid|out_ready|idle)}
    evaluator_out            out  {^ev[0-7]_(out_data|out_valid|in_ready)}
    time_now                 out  {^time_now}
    link_in                  in   {^xs_(rx_valid|rx_data|tx_credit|tx_up|safe_time)}
    link_out                 out  {^xs_(tx_valid|tx_data|rx_credit|rx_up)}
    rst_n                    in   {^rst_n$}
    scan_in_clk              in   {^scan_in\[([0-9]|1[0-9]|2[0-3])\]$}
    scan_out_clk             out  {^scan_out\[([0-9]|1[0-9]|2[0-3])\]$}
    apb_in                   in   {^(apb_|presetn$|scan_in\[24\]$)}
    apb_out                  out  {^(apb_|scan_out\[24\]$)}
}

proc worst {ports direction delay corner} {
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set paths [find_timing_paths $side $ports -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} { return "" }
    get_property [lindex $paths 0] slack
}

set out [open $::env(PORT_OUT) w]
foreach {name direction pattern} $groups {
    set all [expr {$direction eq "in" ? [all_inputs] : [all_outputs]}]
    set ports {}
    foreach port $all {
        if {[regexp $pattern [get_full_name $port]]} { lappend ports $port }
    }
    if {[llength $ports] == 0} { error "port_timing: no port matches $name" }
    set setup [worst $ports $direction max slow]
    set hold_fast [worst $ports $direction min fast]
    set hold_slow [worst $ports $direction min slow]
    if {$setup eq "" || $hold_fast eq "" || $hold_slow eq ""} { error "port_timing: $name has no timed path" }
    puts $out [format "%-14s %-4s %4d  setup_SS %9.1f  hold_FF %7.1f  hold_SS %7.1f" \
        $name $direction [llength $ports] $setup $hold_fast $hold_slow]
}
close $out
