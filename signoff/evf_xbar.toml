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
