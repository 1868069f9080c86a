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
# Power activity
# ----------------------------------------------------------------------------
# The workload run spends more than half of its cycles loading tables, so its
# power is taken over the sustained window that events_per_cycle counts.
[power]
workload = "test=workload"
from_ns  = "sustained_from_ns"
to_ns    = "sustained_to_ns"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# Scan shift is not searched: in that mode the chains only shift, and none
# crosses a domain or ends on a synchronizer's first stage.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "both resets are asynchronous at the pins and pass two flops of their own domain before any other use, as the specification's reset section gives"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_apb.acknowledge_core", "u_apb.ready_core", "u_apb.ready_seen"]
reason = "the APB request, its acknowledge, the core's ready level and the bridge's registered view of that level, returned to the core, cross in two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.op_code", "u_apb.op_write", "u_apb.op_wdata"]
reason = "the operation registers are loaded when an access starts and held while its request is up; the core uses them only from the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.tbl_addr", "u_apb.tbl_evaluator", "u_apb.tbl_table", "u_apb.tbl_data0", "u_apb.tbl_data1"]
to     = ["u_apb.tl_addr", "u_apb.tl_evaluator", "u_apb.tl_table", "u_apb.tl_data"]
reason = "a table word is staged whole in pclk registers, which no access can change while a load is pending; the issue registers take it through a clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.read_data"]
to     = ["u_apb.apb_prdata"]
reason = "core read data is loaded when the synchronized request starts and held until the request falls; the APB read register takes it on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Port bits that the design leaves unread
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["xs_rx_data[0]", "xs_rx_data[1]", "xs_rx_data[2]", "xs_rx_data[3]", "xs_rx_data[4]", "xs_rx_data[5]"]
reason = "the link receiver writes the port, reinj and mark fields (bits 5 to 0) of every received flit, as the specification's event formats give, so those bits of xs_rx_data are never read"

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the APB bridge decodes each access in its setup phase and answers from registers, as the specification's APB register section gives, so PENABLE is read only by an assertion"
