# ============================================================================
# cts.tcl
# Clock tree, insertion target and timing repair
# ============================================================================

source flow/session.tcl
source flow/corners.tcl
source flow/scan.tcl

load_corners $build_dir/3_place.odb
read_sdc $sdc_file
set reports $build_dir/reports
set block   [ord::get_db_block]

# ---------------------------------------------------------------------------
# SRAM clock pins off the tree
# ---------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the flops. Their pins are cut from the clock here and hung on
# the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        lappend sram_clock_pins $iterm
        $iterm disconnect
    }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off the clock"

# ---------------------------------------------------------------------------
# Register tree
# ---------------------------------------------------------------------------
# BUFx12 on wires estimated as M5 keeps the leaf slew and the insertion
# low. Dummy loads are left out: the builder picks an SLVT inverter for them
# that it then cannot find as a master (CTS-0118).
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis \
    -root_buf               $clock_buffer \
    -buf_list               $clock_buffer \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    -repair_clock_nets

# ---------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ---------------------------------------------------------------------------
# Each SRAM gets a clock buffer of its own beside its pin edge, driven from
# the net that feeds the nearest leaf buffer of the ungated tree. The SRAM
# then sits at the depth of the flops around it, without a long leaf wire.
proc ungated_leaf {inst} {
    set net [[$inst findITerm A] getNet]
    while {1} {
        if {[llength [$net getBTerms]] > 0} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
}

set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_buffer} continue
    set output [[$inst findITerm Y] getNet]
    set flops 0
    foreach iterm [$output getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr flops }
    }
    if {$flops > 0 && [ungated_leaf $inst]} { lappend leaves $inst }
}
puts "cts: [llength $leaves] ungated leaf buffers"

set dbu           [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set sram_buffers  {}
foreach iterm $sram_clock_pins {
    set sram [$iterm getInst]
    if {![dict exists $sram_buffers [$sram getName]]} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set x [expr {[$sram getOrient] eq "MY" ? $x + 2 * $dbu : $x - 3 * $dbu}]

        set nearest ""
        set best 0
        foreach leaf $leaves {
            lassign [$leaf getLocation] lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $leaf
                set best $distance
            }
        }

        set index  [dict size $sram_buffers]
        set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
        set net    [odb::dbNet_create $block clk_sram_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        dict set sram_buffers [$sram getName] [$net getName]
        puts [format "cts: %s clocked by %s beside %s" [$sram getName] [$buffer getName] [$nearest getName]]
    }
    $iterm connect [$block findNet [dict get $sram_buffers [$sram getName]]]
}

# ---------------------------------------------------------------------------
# Constraints against the built tree
# ---------------------------------------------------------------------------
# Port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file

# ---------------------------------------------------------------------------
# Insertion target
# ---------------------------------------------------------------------------
# The partition's sinks must land at 300 ps from the clock pin at SS, so
# that the top balances every partition to one mean. A short tree is
# brought up by buffers between the clock pin and the root. The estimate
# reads the tree about 20 ps longer than the extracted wires, while the
# SRAM pins land up to 35 ps after the flops, so the estimated mean is held
# just under the target to keep the SRAMs inside the window.
set insertion_target 300.0
set insertion_step   BUFx4_ASAP7_75t_L
set clock_pin        [$block findBTerm clk]
set pin_box [$clock_pin getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu - 2.0}]
set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]

set summary [latency_summary [sink_latencies]]
puts [format "cts: insertion before padding mean %.1f min %.1f max %.1f ps" \
    [dict get $summary mean] [dict get $summary min] [dict get $summary max]]
set steps 0
while {[dict get $summary mean] < $insertion_target - 8.0 && $steps < 24} {
    incr steps
    insert_buffer -buffer_cell $insertion_step -net [[$clock_pin getNet] getName] \
        -location [list [expr {$pin_x - 1.0 * $steps}] $pin_y] -buffer_name clock_delay_$steps
    estimate_parasitics -placement
    set summary [latency_summary [sink_latencies]]
    puts [format "cts: delay step %d, mean %.1f min %.1f max %.1f ps" $steps \
        [dict get $summary mean] [dict get $summary min] [dict get $summary max]]
}

# ---------------------------------------------------------------------------
# Scan chains by clock leaf
# ---------------------------------------------------------------------------
restitch_chains clk {0 1 2 3}

# The estimate is taken again at once: buffer_ports on the relinked nets
# otherwise stops on EST-0104 (inconsistent parasitics state).
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
# Every switching port gets a buffer of its own, scan outputs too, whose
# last flop also drives functional logic. The slew and capacitance margins
# cover the extracted wires, which came out longer than their estimates on
# the partition's widest nets.
free_scan_enable
buffer_ports -inputs -outputs
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -max_passes 4

# Hold binds at FF and at the SRAM inputs, which need about 50 ps at every
# corner. The margin covers the few ps that flat timing finds worse than
# the partition alone.
repair_timing -hold -hold_margin 6 -max_buffer_percent 25
detailed_placement
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
set latencies [sink_latencies]
set summary   [latency_summary $latencies]
set channel [open $reports/4_cts_clock.txt w]
puts $channel [format "%-10s %8s %8s %8s %8s %8s" sinks mean min max skew "delay steps"]
puts $channel [format "%-10d %8.1f %8.1f %8.1f %8.1f %8d" [dict get $summary sinks] [dict get $summary mean] \
    [dict get $summary min] [dict get $summary max] [dict get $summary skew] $steps]
puts $channel ""
foreach item $latencies {
    lassign $item pin latency
    if {[string match *u_macro* $pin]} { puts $channel [format "%-60s %8.1f" $pin $latency] }
}
close $channel
write_cell_mix $reports/4_cts_cells.txt

write_stage 4_cts
