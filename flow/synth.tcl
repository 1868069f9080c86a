# ============================================================================
# synth.tcl
# Yosys synthesis of one level at the slow corner
# ============================================================================

yosys -import
source flow/platform.tcl
source flow/levels.tcl

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set rtl_files $::env(RTL_FILES)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
set slow_libs [cell_libs slow $map_flavours]
set lib_args  [concat {*}[lmap lib $slow_libs { list -liberty $lib }]]
set dont_use  [concat {*}[lmap cell $dont_use_cells { list -dont_use $cell }]]

foreach lib [concat $slow_libs [sram_libs]] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ---------------------------------------------------------------------------
# Elaboration
# ---------------------------------------------------------------------------
# The top sees its partitions as black boxes, bound later to their views
set slang_args [list --top $level --keep-hierarchy --ignore-assertions -D SYNTHESIS]
if {$level eq "evf_top"} {
    foreach partition $partitions {
        lappend slang_args --blackboxed-module $partition
    }
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init

hierarchy -check -top $level

# Partitions are placed without parameter overrides, yet their black boxes
# can carry a generate variable as one, which the netlist reader rejects
if {$level eq "evf_top"} {
    foreach partition $partitions {
        set cells [tee -q -s result.string dump t:$partition]
        foreach parameter [lsort -unique [regexp -all -inline {parameter \\(\S+)} $cells]] {
            if {[string match "parameter*" $parameter]} continue
            setparam -unset $parameter t:$partition
        }
    }
}

# ---------------------------------------------------------------------------
# Generic synthesis, units kept as modules
# ---------------------------------------------------------------------------
synth -top $level -run :fine
synth -top $level -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Registers keep the name of the signal that they hold
yosys rename -wire

# ---------------------------------------------------------------------------
# Mapping
# ---------------------------------------------------------------------------
# No adder map: ABC builds the adders from gates, on Kogge-Stone carries.
# The script maps for delay and then sizes, since ABC's default script left
# the wheel's 32-bit offset compares well short of the clock. The delay
# target allows for the flop, the clock uncertainty and the derate.
dfflibmap -liberty $flop_lib {*}$dont_use
opt
abc -D 700 -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" {*}$lib_args {*}$dont_use
opt_clean -purge

setundef -zero
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
splitnets
opt_clean -purge

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------
tee -o $build_dir/reports/synth_check.txt check -mapped
tee -o $build_dir/reports/synth_stat.txt stat -top $level {*}$lib_args -liberty [lindex [sram_libs] 0]

# Cell count by unit: each module's own cells, added up over its instances
set unit_cells [dict create]
foreach line [split [read [open $build_dir/reports/synth_stat.txt]] "\n"] {
    if {[string match "=== design hierarchy ===" $line]} break
    regexp {^=== (\S+) ===$} $line -> module
    if {![regexp {^\s+(\d+)\s+\S+ cells$} $line -> cells]} continue
    dict incr unit_cells [lindex [split $module "\$"] 0] $cells
}
set report [open $build_dir/reports/synth_units.txt w]
puts $report [format "%-28s %8s" unit cells]
dict for {unit cells} $unit_cells {
    puts $report [format "%-28s %8d" $unit $cells]
}
close $report

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
