# ============================================================================
# session.tcl
# Common OpenROAD session set-up for every stage
# ============================================================================

source flow/platform.tcl
source flow/levels.tcl

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set sdc_file  constraints/$level.sdc
set partition_root [expr {[info exists ::env(PARTITION_ROOT)] ? $::env(PARTITION_ROOT) : "build"}]

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
# The cell libraries go first, so that their ps and fF set the units
proc read_physical_views {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs [sram_lefs]] {
        read_lef $lef
    }
    if {$::level eq "evf_top"} {
        foreach partition $::partitions {
            read_lef $::partition_root/$partition/views/$partition.lef
        }
    }
}

proc read_timing_views {corner} {
    source $::kit_dir/liberty_suppressions.tcl
    foreach lib [concat [cell_libs $corner] [sram_libs]] {
        read_liberty $lib
    }
    if {$::level eq "evf_top"} {
        foreach partition $::partitions {
            read_liberty $::partition_root/$partition/views/${partition}_$corner.lib
        }
    }
}

# ---------------------------------------------------------------------------
# Timing set-up of a stage
# ---------------------------------------------------------------------------
proc load_stage {odb corner} {
    read_db $odb
    read_timing_views $corner
    read_sdc $::sdc_file
    source $::kit_dir/setRC.tcl
    set_dont_use $::dont_use_cells
}

proc write_stage {name} {
    write_db $::build_dir/$name.odb
}
