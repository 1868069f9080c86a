# ============================================================================
# evf_xbar.toml
# Sign-off configuration of the crossbar partition
# ============================================================================
include = "signoff/evf_xbar.limits.toml"
design  = "designs/evf_xbar.json"

[files]
synth = "build/evf_xbar/1_synth.v"
odb   = "build/evf_xbar/6_final.odb"
gds   = "build/evf_xbar/6_final.gds"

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
sdc  = ["constraints/evf_xbar.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/evf_xbar.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Memories of the top's bench
# ----------------------------------------------------------------------------
# The crossbar is tested where it stands in the top's bench, which needs the
# models of every memory around it
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]
