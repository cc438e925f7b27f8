# ============================================================
# tce_top_b.toml
# Sign-off configuration of the stepping B engine top
# ============================================================

# Stepping B keeps the base top's layout and holds the stepping B slice in
# each of its four places. It is judged to the base's limits, against the
# patched RTL.
include = ["signoff/tce_top.limits.toml", "signoff/tce_top_bumps.toml"]
name    = "tce_top-b"
design  = "designs/tce_top_b.json"

# The constraint audit and the deck run on one thread a mode or window, which
# takes longer than the default time-outs allow at this size.
patience = 8

[files]
synth = "build/tce_top/synth/tce_top.v"
def   = "build/stepping_b/tce_top/final/tce_top.def"
gds   = "build/stepping_b/tce_top/final/tce_top.gds"

# ------------------------------------------------------------
# ECO
# ------------------------------------------------------------

# The top's floorplan, netlist, placement and wiring are the base's, in a
# copy of its DEF of record; only the slices' contents change. The start is
# the same layout as the flow wrote it, without the keep-out's routing
# blockages, because a start equal to the final layout is refused.
[frozen]
start  = "build/tce_top/flow/results/asap7/tce_top/base/6_final.def"
keep   = ["ports", "netlist", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "stepping B changes only the inside of the slices, whose pins and outline stay"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tce_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tce_top_shift.sdc"]

# ------------------------------------------------------------
# Port budgets in shift and of scan
# ------------------------------------------------------------

# The neighbours' delays do not scale with the engine's clock, so the
# functional ports keep their budgets in shift
[[timing.port]]
name      = "axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name      = "task_*"
modes     = ["shift"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name      = "count_*"
modes     = ["shift"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports meet the tester through a fifth of the period
[[timing.port]]
name       = "scan_*"
modes      = ["func", "shift"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]

# ------------------------------------------------------------
# Macros and the hardened slice
# ------------------------------------------------------------

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name   = "tce_slice"
lef    = "build/stepping_b/tce_slice/views/tce_slice.lef"
gds    = "build/stepping_b/tce_slice/final/tce_slice.gds"
lib    = { slow = "build/stepping_b/tce_slice/views/tce_slice_slow.lib", typical = "build/stepping_b/tce_slice/views/tce_slice_typical.lib", fast = "build/stepping_b/tce_slice/views/tce_slice_fast.lib" }
report = "build/signoff/tce_slice-b/report.json"

# ------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous reset pins, each released through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_slave.request", "u_regs.ack"]
reason = "request and acknowledge of the four-phase APB handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["core_pipe[3]"]
reason = "core reset state, a registered level, read by the APB slave through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_slave.request_addr", "u_apb_slave.request_wdata", "u_apb_slave.request_write"]
reason = "held from the request until the acknowledge returns, and taken in clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_data"]
to     = ["u_apb_slave.prdata"]
reason = "held from the acknowledge until the request falls, and taken in pclk on the synchronized acknowledge"

# ------------------------------------------------------------
# Structure
# ------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
          "axi_araddr[5]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]",
          "axi_arsize", "axi_arburst", "axi_arid"]
reason = "every burst starts on a 64-byte beat, has at most 16 beats of 64 bytes, is incrementing and uses ID 0"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "axi_rid", "axi_rlast"]
reason = "registers are word-aligned, an access starts at PSEL alone, and with one ID and the slave's beat count the engine needs neither RID nor RLAST"

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# ------------------------------------------------------------
# Power
# ------------------------------------------------------------

[power]
mode     = "func"
macro_mw = { fakeram7_2048x39 = 4.0, fakeram_256x64 = 3.0 }
