# ============================================================================
# evf_top.pdn.tcl
# Power grid of the slice top
# ============================================================================

source flow/session.tcl

read_db $build_dir/2_1_floorplan.odb

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# The top's port buffers are connected now, and stay as placed from here on
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match port_buffer_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Top grid
# ---------------------------------------------------------------------------
# The top's rows get followpins and M5 and M6 straps, and the M9 straps,
# which are the block's supply pins, land on the M6 straps and partition
# pins below through M7 and M8 vias only. M8 carries no straps: with
# the 5.76 um edge strips, every M8 offset tried left the M6 straps
# between two M8 straps unconnected (PDN-0179).
#
# The cut pitch keeps V6 to V8 at the deck's spacing, which pdngen's
# default arrays break. V8 needs 0.057 um between 0.040 um cuts, so the
# stacks take the M8 to M9 pitch (at 0.078 um they left 25,919 V8
# spacing markers in run 11).
#
# M9 is 0.6 um wide, since a stack's M7 and M8 landings take the width
# of the M9 strap and M7 may be at most 0.64 um wide across its
# direction (1.6 um straps left 160 M7 width markers in run 11).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.200 -pitch 8.64  -offset 6.420
add_pdn_stripe -grid core -layer M9 -width 0.600 -spacing 2.600 -pitch 21.60 -offset 7.456

# One M9 pair over each edge strip feeds its port buffers' rows, which
# the pitch above passes by
add_pdn_stripe -grid core -layer M9 -width 0.600 -spacing 2.600 -pitch 21.60 -offset 0.600   -number_of_straps 1
add_pdn_stripe -grid core -layer M9 -width 0.600 -spacing 2.600 -pitch 21.60 -offset 381.920 -number_of_straps 1

# The pitch leaves the last 18.8 um of the west tiles' pins and the first
# 20.7 um of the east tiles' without a strap at their inner edges, and
# that end of every pin then fed its share of the tile's current from the
# nearest stack alone. Single straps over those ends take it: VDD on the
# west, VDD and VSS on the east, where the pitch's VSS strap also misses.
add_pdn_stripe -grid core -layer M9 -width 0.600 -pitch 21.60 -offset 135.020 -number_of_straps 1 -nets VDD
add_pdn_stripe -grid core -layer M9 -width 0.600 -pitch 21.60 -offset 251.620 -number_of_straps 1 -nets VDD
add_pdn_stripe -grid core -layer M9 -width 0.600 -pitch 21.60 -offset 253.420 -number_of_straps 1 -nets VSS
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.114 0.114}

# Partition supply pins on M6 take the M9 straps passing over them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch {0.114 0.114}

# SRAM rails on M4 meet the M5 straps above them
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

write_stage 2_2_pdn
