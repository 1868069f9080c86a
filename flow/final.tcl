# ============================================================================
# final.tcl
# Fill, final database, netlist, GDS and clock report
# ============================================================================

source flow/session.tcl
source flow/corners.tcl

set ::clock_tree_built 1
load_corners $build_dir/5_2_swap.odb
set reports $build_dir/reports

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Plain fillers only, in every threshold flavour so that each gap matches
# its neighbours' implant. Decap cells placed after routing can break
# spacing to the wires beside them.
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
# KLayout merges the kit's cell layouts into the DEF with the platform's
# layer map, keeping each cell as an instance. The technology file names
# its LEFs relative to the DEF's folder, or the GDS loses its vias. The
# fakeram macros have no layout and stay empty cells.
set flow_home $::env(FLOW_HOME)
set lyt       $build_dir/klayout.lyt
exec python3 $flow_home/util/generate_klayout_tech.py \
    --template      $kit_dir/KLayout/asap7.lyt \
    --output        $lyt \
    --lef-files     $tech_lef {*}$cell_lefs {*}[sram_lefs] \
    --reference-dir $build_dir
set cell_gds [lmap vt $vt_flavours { string cat $kit_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz \
    -rd design_name=$level \
    -rd in_def=$build_dir/6_final.def \
    -rd in_files=[join $cell_gds " "] \
    -rd seal_file= \
    -rd out_file=$build_dir/6_final.gds \
    -rd tech_file=$lyt \
    -rd layer_map= \
    -r $flow_home/util/def2stream.py >@ stdout 2>@ stderr

# ---------------------------------------------------------------------------
# Clock insertion and skew
# ---------------------------------------------------------------------------
# From the clock pin to every flop and SRAM clock pin, on extracted wires,
# for the partition and for each macro
extract_corners $build_dir/6_final.spef
read_sdc $sdc_file

set channel [open $reports/6_final_clock.txt w]
puts $channel [format "%-52s %-6s %6s %8s %8s %8s %8s" sinks corner count mean min max skew]
foreach corner {slow fast} {
    set latencies [sink_latencies $corner]
    set summary   [latency_summary $latencies]
    puts $channel [format "%-52s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $level $corner [dict get $summary sinks] \
        [dict get $summary mean] [dict get $summary min] [dict get $summary max] [dict get $summary skew]]
    set macros {}
    foreach item $latencies {
        lassign $item pin latency
        if {[regexp {^(.*u_macro)/(r|w)?clk$} $pin -> macro]} { dict lappend macros $macro [list $pin $latency] }
    }
    dict for {macro pins} $macros {
        set summary [latency_summary $pins]
        puts $channel [format "%-52s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $macro $corner [dict get $summary sinks] \
            [dict get $summary mean] [dict get $summary min] [dict get $summary max] [dict get $summary skew]]
    }
}
close $channel
write_cell_mix $reports/6_final_cells.txt
