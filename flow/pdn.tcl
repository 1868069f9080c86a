# ============================================================================
# pdn.tcl
# Power grid of a partition
# ============================================================================

source flow/session.tcl

read_db $build_dir/2_1_floorplan.odb

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set srams [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]

# ---------------------------------------------------------------------------
# Partition grid
# ---------------------------------------------------------------------------
# The M6 straps run in pairs between the reserved bands (2.88 to 5.76 um
# in every 8.64) and are the partition's supply pins.
#
# A partition with SRAMs takes its M5 straps at half pitch. Its SRAM row
# spans the core's width, and at 5.4 um the pin channels kept one strap
# pair, so the clock buffers at the channel tops drew their current over
# up to 4 um of 18 nm followpins (about 28 ohm/um) and each register file
# fed its 3 mA through one strap. The drop fell from 1.41% to 0.60% on
# VDD and from 1.27% to 0.52% on VSS on the routed tile.
set m5_pitch [expr {[llength $srams] > 0 ? 2.70 : 5.40}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.200 -pitch 8.64 -offset 6.420
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM rails on M4 meet the M5 straps above them
if {[llength $srams] > 0} {
    define_pdn_grid -name srams -voltage_domains CORE -macro -cells $srams -halo {1.08 1.08 1.08 1.08}
    add_pdn_connect -grid srams -layers {M4 M5}
}

pdngen

write_stage 2_2_pdn
