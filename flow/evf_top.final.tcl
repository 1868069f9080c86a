# ============================================================================
# evf_top.final.tcl
# Slice fill, final database, merged GDS and clock report
# ============================================================================

source flow/session.tcl
source flow/corners.tcl

set ::clock_tree_built 1
load_corners $build_dir/$::env(FINAL_SOURCE).odb
foreach partition $partitions {
    foreach corner {slow fast} {
        read_liberty -corner $corner $partition_root/$partition/views/${partition}_$corner.lib
    }
}
set reports $build_dir/reports

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Plain fillers only, in every threshold flavour so that each gap matches
# its neighbours' implant
filler_placement [concat {*}[lmap vt $vt_flavours { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Database, DEF and netlist
# ---------------------------------------------------------------------------
# Both are written ahead of extraction, which drops the router's patches
write_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
# KLayout merges the kit's cell layouts and each partition's own GDS into
# the DEF. The technology file names its LEFs relative to the DEF's folder,
# or the GDS loses its vias. The fakeram macros have no layout and stay
# empty cells. A partition that has no GDS yet stays empty too, and the
# GDS report says so.
set lyt $build_dir/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template      $kit_dir/KLayout/asap7.lyt \
    --output        $lyt \
    --lef-files     $tech_lef {*}$cell_lefs {*}[sram_lefs] \
                    {*}[lmap partition $partitions { string cat $partition_root/$partition/views/$partition.lef }] \
    --reference-dir $build_dir

set layouts [lmap vt $vt_flavours { string cat $kit_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set empty   {fake.*}
set channel [open $reports/6_final_gds.txt w]
foreach partition $partitions {
    set gds $partition_root/$partition/6_final.gds
    if {[file exists $gds]} {
        # Via cells renamed per partition, since KLayout joins cells of one
        # name across the merged files (scripts/gds_unique.py)
        set unique $build_dir/6_final_$partition.gds
        exec $::env(PYTHON_EXE) scripts/gds_unique.py $gds $unique $partition >@ stdout 2>@ stderr
        lappend layouts $unique
        puts $channel [format "%-10s merged from %s, via cells renamed %s_VIA_*" $partition $gds $partition]
    } else {
        lappend empty $partition
        puts $channel [format "%-10s EMPTY, no %s" $partition $gds]
    }
}
close $channel

set ::env(GDS_ALLOW_EMPTY) [join $empty |]
exec klayout -zz \
    -rd design_name=$level \
    -rd in_def=$build_dir/6_final.def \
    -rd in_files=[join $layouts " "] \
    -rd seal_file= \
    -rd out_file=$build_dir/6_final.gds \
    -rd tech_file=$lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# ---------------------------------------------------------------------------
# Clock insertion and skew
# ---------------------------------------------------------------------------
# From the clk port on extracted wires: the top's flops, each SRAM and each
# partition clock pin. A partition's sinks lie its own insertion after its
# pin, taken from its final clock report at each corner, so the flat window
# is the top's sinks together with every pin plus that insertion.
extract_corners $build_dir/6_final.spef
read_sdc $sdc_file

#   partition  corner  mean    min     max
set partition_clock {
    evf_tile   slow    279.7   266.1   309.0
    evf_xbar   slow    297.2   286.3   308.5
}
set insertion {}
foreach {partition corner mean low high} $partition_clock {
    dict set insertion $partition $corner [list $mean $low $high]
}
foreach partition $partitions {
    set report $partition_root/$partition/reports/6_final_clock.txt
    if {![file exists $report]} continue
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[lindex $line 0] eq $partition && [lindex $line 1] in {slow fast}} {
            dict set insertion $partition [lindex $line 1] [lrange $line 3 5]
        }
    }
    close $channel
}

proc arrival {pin corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk]} { return "" }
    expr {[dict get $times clk $corner] * 1e12}
}

set partition_pins [get_pins -of_objects [get_cells -filter "ref_name =~ evf_*"] -filter "name == clk"]

set channel [open $reports/6_final_clock.txt w]
puts $channel [format "%-44s %-6s %6s %8s %8s %8s %8s" sinks corner count mean min max skew]
foreach corner {slow fast} {
    sta::worst_slack_cmd max
    set flops {}
    set srams {}
    foreach pin [clock_sinks] {
        set latency [arrival $pin $corner]
        if {$latency eq ""} continue
        if {[string match */CLK [get_full_name $pin]]} {
            lappend flops [list [get_full_name $pin] $latency]
        } else {
            lappend srams [list [get_full_name $pin] $latency]
        }
    }
    set summary [latency_summary $flops]
    puts $channel [format "%-44s %-6s %6d %8.1f %8.1f %8.1f %8.1f" "top flops on clk" $corner [dict get $summary sinks] \
        [dict get $summary mean] [dict get $summary min] [dict get $summary max] [dict get $summary skew]]
    set summary [latency_summary [concat $flops $srams]]
    set low  [dict get $summary min]
    set high [dict get $summary max]
    puts $channel [format "%-44s %-6s %6d %8.1f %8.1f %8.1f %8.1f" "top flops and SRAMs" $corner [dict get $summary sinks] \
        [dict get $summary mean] $low $high [dict get $summary skew]]
    foreach item $srams {
        lassign $item pin latency
        puts $channel [format "%-44s %-6s %6d %8.1f" $pin $corner 1 $latency]
    }

    # Each partition pin, then its sinks as the pin plus the partition's own
    # insertion
    set flat 1
    foreach pin $partition_pins {
        set latency   [arrival $pin $corner]
        set partition [get_property [get_cells -of_objects $pin] ref_name]
        puts $channel [format "%-44s %-6s %6d %8.1f" [get_full_name $pin] $corner 1 $latency]
        if {![dict exists $insertion $partition $corner]} {
            set flat 0
            continue
        }
        lassign [dict get $insertion $partition $corner] mean inside_low inside_high
        set low  [expr {min($low, $latency + $inside_low)}]
        set high [expr {max($high, $latency + $inside_high)}]
        puts $channel [format "%-44s %-6s %6s %8.1f %8.1f %8.1f %8.1f" "  [get_full_name $pin] sinks" $corner "" \
            [expr {$latency + $mean}] [expr {$latency + $inside_low}] [expr {$latency + $inside_high}] \
            [expr {$inside_high - $inside_low}]]
    }
    if {$flat} {
        puts $channel [format "%-44s %-6s %6s %8s %8.1f %8.1f %8.1f" "flat window" $corner "" "" $low $high [expr {$high - $low}]]
    } else {
        puts $channel [format "%-44s %-6s   no partition insertion at this corner" "flat window" $corner]
    }
}
close $channel
write_cell_mix $reports/6_final_cells.txt
