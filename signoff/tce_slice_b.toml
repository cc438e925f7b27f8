# ============================================================
# tce_slice_b.toml
# Sign-off configuration of the stepping B slice
# ============================================================

# Stepping B is the base slice with the bank arbiters' refill turn, patched
# into the routed base database (eco/stepping_b). It is judged to the base's
# limits, against the patched RTL and its own synthesis.
include = "signoff/tce_slice.limits.toml"
name    = "tce_slice-b"
design  = "designs/tce_slice_b.json"

# The constraint audit walks every port and register of 76,000 cells on one
# thread, which takes longer than the default time-outs allow.
patience = 8

[files]
synth = "build/stepping_b/tce_slice/synth/tce_slice.v"
def   = "build/stepping_b/tce_slice/final/tce_slice.def"
gds   = "build/stepping_b/tce_slice/final/tce_slice.gds"

# ------------------------------------------------------------
# ECO
# ------------------------------------------------------------

# The pins, outline and clock tree of the base stay. The eight new flags are
# the tree's only new sinks, each on an existing leaf.
[frozen]
start  = "build/tce_slice/final/tce_slice.def"
keep   = ["pins", "pin_order", "outline", "clock_tree"]
except = ["g_bank*.u_bank_arb.refill_turn*"]
reason = "stepping B adds one flag register a bank, on the clock leaf of the nearest register to the bank's request decodes"

# At most 300 instances may be added or moved by the ECO
[[goal]]
figure = "eco_instances"
value  = "cells_added + cells_moved + cells_resized"
max    = 300

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tce_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tce_slice_shift.sdc"]

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------

# Each slice input meets a register at the pin and each output leaves one, so
# the top's spine registers beside the pins need a fifth of the period
[[timing.port]]
name       = "*"
input_pct  = [0, 20]
output_pct = [0, 20]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# The slice is tested where it stands, so the top's memories need models too
[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# ------------------------------------------------------------
# Structure
# ------------------------------------------------------------

# The top's dispatcher has already checked the slice and reserved fields of
# both descriptors and chosen the slice, so the slice never reads them.
[[allow]]
what   = "unread_input"
names  = ["task_data[90]", "task_data[91]", "task_data[92]", "task_data[93]",
          "task_data[94]", "task_data[95]", "task_data[122]", "task_data[123]",
          "task_data[124]", "task_data[125]", "task_data[126]", "task_data[127]"]
reason = "slice (27:26) and reserved (31:28) fields of both list descriptors, which the top's dispatcher checks before it sends a task"

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# ------------------------------------------------------------
# Power
# ------------------------------------------------------------

[power]
mode     = "func"
macro_mw = { fakeram_256x128 = 5.0 }
