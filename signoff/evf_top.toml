# ============================================================================
# evf_top.toml
# Sign-off configuration of the slice top
# ============================================================================
include = "signoff/evf_top.limits.toml"
design  = "designs/evf_top.json"
patience = 4

[files]
synth = "build/evf_top/1_synth.v"
odb   = "build/evf_top/6_final.odb"
gds   = "build/evf_top/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/evf_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/evf_top.sdc"]

# ----------------------------------------------------------------------------
# Hardened partitions
# ----------------------------------------------------------------------------
[[macro]]
name = "evf_tile"
lef  = "build/evf_tile/views/evf_tile.lef"
gds  = "build/evf_tile/6_final.gds"
lib  = { slow = "build/evf_tile/views/evf_tile_slow.lib", typical = "build/evf_tile/views/evf_tile_typical.lib", fast = "build/evf_tile/views/evf_tile_fast.lib" }

[[macro]]
name = "evf_xbar"
lef  = "build/evf_xbar/views/evf_xbar.lef"
gds  = "build/evf_xbar/6_final.gds"
lib  = { slow = "build/evf_xbar/views/evf_xbar_slow.lib", typical = "build/evf_xbar/views/evf_xbar_typical.lib", fast = "build/evf_xbar/views/evf_xbar_fast.lib" }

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
