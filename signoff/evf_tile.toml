# ============================================================================
# evf_tile.toml
# Sign-off configuration of the tile partition
# ============================================================================
include = "signoff/evf_tile.limits.toml"
design  = "designs/evf_tile.json"

[files]
synth = "build/evf_tile/1_synth.v"
odb   = "build/evf_tile/6_final.odb"
gds   = "build/evf_tile/6_final.gds"

# ----------------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------------
# Every port is a flop on both sides of the boundary; each side gets 40% of
# the period, as derived in the specification's port budget section.
[[timing.port]]
name       = "*"
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5.0

[[mode]]
name = "func"
sdc  = ["constraints/evf_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/evf_tile.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Port bits that the formats leave unused
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = [
          "ev0_out_data[0]", "ev0_out_data[1]", "ev0_out_data[2]", "ev0_out_data[3]",
          "ev0_out_data[4]", "ev0_out_data[5]", "ev0_out_data[23]", "ev0_out_data[24]",
          "ev0_out_data[25]", "ev0_out_data[26]", "ev0_out_data[27]", "ev0_out_data[28]",
          "ev0_out_data[29]", "ev1_out_data[0]", "ev1_out_data[1]", "ev1_out_data[2]",
          "ev1_out_data[3]", "ev1_out_data[4]", "ev1_out_data[5]", "ev1_out_data[23]",
          "ev1_out_data[24]", "ev1_out_data[25]", "ev1_out_data[26]", "ev1_out_data[27]",
          "ev1_out_data[28]", "ev1_out_data[29]"
]
reason = "a released event carries only time, value, gate and pin; its other bits are zero by the interface specification's event formats"

[[allow]]
what   = "unread_input"
names  = [
          "ev0_in_data[9]", "ev0_in_data[10]", "ev0_in_data[11]", "ev0_in_data[12]",
          "ev0_in_data[13]", "ev0_in_data[14]", "ev0_in_data[15]", "ev0_in_data[16]",
          "ev0_in_data[17]", "ev0_in_data[18]", "ev0_in_data[19]", "ev0_in_data[20]",
          "ev0_in_data[21]", "ev0_in_data[22]", "ev0_in_data[23]", "ev0_in_data[24]",
          "ev0_in_data[25]", "ev0_in_data[26]", "ev0_in_data[27]", "ev0_in_data[28]",
          "ev0_in_data[29]", "ev1_in_data[9]", "ev1_in_data[10]", "ev1_in_data[11]",
          "ev1_in_data[12]", "ev1_in_data[13]", "ev1_in_data[14]", "ev1_in_data[15]",
          "ev1_in_data[16]", "ev1_in_data[17]", "ev1_in_data[18]", "ev1_in_data[19]",
          "ev1_in_data[20]", "ev1_in_data[21]", "ev1_in_data[22]", "ev1_in_data[23]",
          "ev1_in_data[24]", "ev1_in_data[25]", "ev1_in_data[26]", "ev1_in_data[27]",
          "ev1_in_data[28]", "ev1_in_data[29]"
]
reason = "only source-net bits 8 to 0 index the evaluator's 512-net table; the higher net bits are ignored by the interface specification's event formats"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"
