include = "signoff/gme-lc.limits.toml"
name = "gme-lc"
design = "build/r15/design.json"

# The large-cache derivative of release 2.0: release 1.5's sources (release 1.3's patch and eco/bank_release.patch
# applied to a copy, which make r15-src writes) laid out anew on the larger notch by the flow with the settings of
# flow/variant_lc.mk. Modes, constraints, scan, macros and crossings are release 1.2's, so scan_en is held in both
# modes and timed in neither. Sign-off reads the layout under the RTL's
# module name gme; the hand-off views carry the cell name gme_lc (make lc-renamed-views).
[vars]
func_sdc = "constraints/gme_func.sdc"
power_workload = "test=workload"

[files]
synth = "build/lc/synth/gme.v"
def = "build/lc/layout/final.def"
gds = "build/lc/layout/final.gds"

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
# Committed from make lc-commit-views, which writes them anew from the finished layout under the cell name
# gme_lc.
[[rebuilt]]
committed = "views/lc/gme_lc.lef"
built = "build/lc/release/gme_lc.lef"

[[rebuilt]]
committed = "views/lc/gme_lc_ss.lib"
built = "build/lc/release/gme_lc_ss.lib"

[[rebuilt]]
committed = "views/lc/gme_lc_ff.lib"
built = "build/lc/release/gme_lc_ff.lib"

[[rebuilt]]
committed = "views/lc/gme_lc_func.sdc"
built = "build/lc/release/gme_lc_func.sdc"

[[rebuilt]]
committed = "views/lc/gme_lc_shift.sdc"
built = "build/lc/release/gme_lc_shift.sdc"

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
# Feed points under the bump array, each rail at a 50 um pitch over the L, none in the notch, written from
# the derivative's own outline.
[power]
mode = "func"
workload = "$power_workload"

# FEED POINTS BEGIN
# Written by make lc-feed-points (scripts/feed_points.py) for S = 234.7 um; do not edit.
[power.sources]
VDD = [
  ["M9", 12.5, 12.5], ["M9", 62.5, 12.5], ["M9", 112.5, 12.5], ["M9", 162.5, 12.5], ["M9", 212.5, 12.5],
  ["M9", 12.5, 62.5], ["M9", 62.5, 62.5], ["M9", 112.5, 62.5], ["M9", 162.5, 62.5], ["M9", 212.5, 62.5],
  ["M9", 12.5, 112.5], ["M9", 62.5, 112.5], ["M9", 112.5, 112.5], ["M9", 162.5, 112.5], ["M9", 212.5, 112.5],
  ["M9", 12.5, 162.5], ["M9", 62.5, 162.5], ["M9", 112.5, 162.5], ["M9", 12.5, 212.5], ["M9", 62.5, 212.5],
  ["M9", 112.5, 212.5],
]
VSS = [
  ["M9", 37.5, 37.5], ["M9", 87.5, 37.5], ["M9", 137.5, 37.5], ["M9", 187.5, 37.5], ["M9", 37.5, 87.5],
  ["M9", 87.5, 87.5], ["M9", 137.5, 87.5], ["M9", 187.5, 87.5], ["M9", 37.5, 137.5], ["M9", 87.5, 137.5],
  ["M9", 37.5, 187.5], ["M9", 87.5, 187.5],
]
# FEED POINTS END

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
