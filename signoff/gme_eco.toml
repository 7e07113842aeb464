include = "signoff/gme.limits.toml"
name = "gme-eco"
design = "build/eco/design.json"

# The functional ECO of release 1.3 on release 1.2's routed layout: the patch in eco/ applied to a copy of
# the sources, its synthesis and the layout that make eco writes. The constraints, limits and modes are
# release 1.2's.
[vars]
func_sdc = "constraints/gme_func.sdc"
power_workload = "test=workload"
eco_def = "build/eco/layout/final.def"

[files]
synth = "build/eco/synth/gme.v"
def = "$eco_def"
gds = "build/eco/layout/final.gds"

# FROZEN LAYOUT
# Release 1.2's routed DEF (MD5 35467e01453c, run 015_release) is the start. Only the cells, wires and
# clock sinks that the change needs may differ.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = [
  # cells of release 1.2's fitter logic that the new drivers of the repair points leave without loads
  # (the list that scripts/eco_cones.py writes into build/eco/edits.tcl)
  "_082914_", "_082915_", "_082916_", "_082918_", "_101958_", "_101959_", "_101960_", "_101991_", "_102397_",
  "_102419_", "_102420_", "_102421_", "_102422_", "_114504_", "_122497_", "_123036_", "_123215_", "_123258_",
  "_123259_", "_129880_", "remap3080",
  # the new configuration registers, which join their banks' gated clocks as sinks
  "u_frontend.g_bank[0].body_q[148]$_DFF_P_", "u_frontend.g_bank[0].body_q[149]$_DFF_P_",
  "u_frontend.g_bank[0].body_q[150]$_DFF_P_", "u_frontend.g_bank[0].body_q[151]$_DFF_P_",
  "u_frontend.g_bank[0].body_q[152]$_DFF_P_", "u_frontend.g_bank[0].body_q[153]$_DFF_P_",
  "u_frontend.g_bank[1].body_q[148]$_DFF_P_", "u_frontend.g_bank[1].body_q[149]$_DFF_P_",
  "u_frontend.g_bank[1].body_q[150]$_DFF_P_", "u_frontend.g_bank[1].body_q[151]$_DFF_P_",
  "u_frontend.g_bank[1].body_q[152]$_DFF_P_", "u_frontend.g_bank[1].body_q[153]$_DFF_P_",
]
reason = "the patch removes the old acceptance logic of the fitter and adds six configuration registers to each bank"

# ECO GOALS
# Bounds at twice what the cone step expects: 134 cells in (122 of new logic and buffers, 12 registers)
# and 21 out, 250 nets touched, and one resized cell for each of the 40 endpoints that the routed ECO
# missed before repair. No start cell may move. Release 1.2 has 81,364 placed cells.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 268

[[goal]]
figure = "cells_removed"
max = 42

[[goal]]
figure = "cells_resized"
max = 80

[[goal]]
figure = "nets_rerouted"
max = 500

# MODES
[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gme_shift.sdc"]

# MEMORIES
# The SRAMs' Liberty is the kit's typical view without its power groups, for every role.
[[macro]]
name = "fakeram7_256x256"
lib = { slow = "build/kit/macro/fakeram7_256x256.lib", typical = "build/kit/macro/fakeram7_256x256.lib", fast = "build/kit/macro/fakeram7_256x256.lib" }

[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/kit/macro/fakeram_256x128.lib", typical = "build/kit/macro/fakeram_256x128.lib", fast = "build/kit/macro/fakeram_256x128.lib" }

[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/kit/macro/fakeram_256x64.lib", typical = "build/kit/macro/fakeram_256x64.lib", fast = "build/kit/macro/fakeram_256x64.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan cell and stitches 16 chains, and the RTL ties scan_out low"

# RELEASED VIEWS
# Committed from make eco-commit-views, which writes them anew from the ECO's finished layout.
[[rebuilt]]
committed = "views/eco/gme.lef"
built = "build/eco/release/gme.lef"

[[rebuilt]]
committed = "views/eco/gme_ss.lib"
built = "build/eco/release/gme_ss.lib"

[[rebuilt]]
committed = "views/eco/gme_ff.lib"
built = "build/eco/release/gme_ff.lib"

[[rebuilt]]
committed = "views/eco/gme_func.sdc"
built = "build/eco/release/gme_func.sdc"

[[rebuilt]]
committed = "views/eco/gme_shift.sdc"
built = "build/eco/release/gme_shift.sdc"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode the second synchronizer stage takes its chain input, so the first stage feeds nothing, and the reset is held inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized by two flops without reset"

# POWER
# Feed points under the bump array, each rail at a 50 um pitch over the L, none in the notch.
[power]
mode = "func"
workload = "$power_workload"

[power.sources]
VDD = [
  ["M9", 12.5, 12.5], ["M9", 62.5, 12.5], ["M9", 112.5, 12.5], ["M9", 162.5, 12.5], ["M9", 212.5, 12.5],
  ["M9", 12.5, 62.5], ["M9", 62.5, 62.5], ["M9", 112.5, 62.5], ["M9", 162.5, 62.5], ["M9", 212.5, 62.5],
  ["M9", 12.5, 112.5], ["M9", 62.5, 112.5], ["M9", 112.5, 112.5], ["M9", 162.5, 112.5], ["M9", 212.5, 112.5],
  ["M9", 12.5, 162.5], ["M9", 62.5, 162.5], ["M9", 112.5, 162.5],
  ["M9", 12.5, 212.5], ["M9", 62.5, 212.5], ["M9", 112.5, 212.5],
]
VSS = [
  ["M9", 37.5, 37.5], ["M9", 87.5, 37.5], ["M9", 137.5, 37.5], ["M9", 187.5, 37.5],
  ["M9", 37.5, 87.5], ["M9", 87.5, 87.5], ["M9", 137.5, 87.5], ["M9", 187.5, 87.5],
  ["M9", 37.5, 137.5], ["M9", 87.5, 137.5], ["M9", 137.5, 137.5], ["M9", 187.5, 137.5],
  ["M9", 37.5, 187.5], ["M9", 87.5, 187.5],
]

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "gme_frontend"
text = ["if (luma_out_open) begin"]
reason = "luma_ready is the inverse of the detector's reset copy, which is the same flop output as the front end's reset, so it is high whenever the front end is out of reset and the luma output register is always open"

[[coverage.exclude]]
module = "gme_detector"
text = ["if (~busy) begin"]
reason = "the front end holds row 0 until the frame path is idle and always hands the detector a first sample, a dummy one for an empty row 0, before it can abort that frame, so the detector is busy at every abort"

[[coverage.exclude]]
module = "gme_warp_load"
text = ["if (load_mode != L_SOURCE) begin"]
reason = "source data beats follow their own header on the load stream, and that header sets the source mode, which only a later header or cancel beat changes"

[[coverage.exclude]]
module = "gme_warp_seq"
text = ["default: begin"]
reason = "no input leads to an unused state code"
