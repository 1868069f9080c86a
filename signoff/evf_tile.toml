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
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"
