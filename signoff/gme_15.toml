include = "signoff/gme.limits.toml"
name = "gme-15"
design = "build/r15/design.json"

# Release 1.5: release 1.4's function with the bank-hold mends (eco/bank_release.patch applied to release
# 1.3's patched copy, which make r15-src writes) laid out anew on release 1.2's outline, macro plan, pin plan
# and grid by the flow with the settings of flow/variant_15.mk, as a replacement for release 1.2's macro in
# the same slot. The shift mode times scan_en (constraints/gme_shift_timed.sdc); scan, macros and feed
# points are release 1.2's.
[vars]
func_sdc = "constraints/gme_func.sdc"
power_workload = "test=workload"

[files]
synth = "build/r15/synth/gme.v"
def = "build/r15/layout/final.def"
gds = "build/r15/layout/final.gds"

# FOOTPRINT
# Release 1.2's routed DEF (MD5 35467e01453c, run 015_release) is the start: ports, pin shapes, pin order,
# outline and the supply grid on M8 and M9 with its vias must equal it, so that the chip takes release 1.5
# in release 1.2's slot. Everything else is new. make r15-signoff builds that DEF and checks its MD5 first.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 1.5 replaces release 1.2's macro in the same slot of the standard cores"

# MODES
[[mode]]
name = "func"
sdc = ["$func_sdc"]

# scan_en is timed in shift mode, from the port to every scan enable and clock gate test enable
[[mode]]
name = "shift"
sdc = ["constraints/gme_shift_timed.sdc"]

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
# Committed from make r15-commit-views, which writes them anew from the finished layout.
[[rebuilt]]
committed = "views/r15/gme.lef"
built = "build/r15/release/gme.lef"

[[rebuilt]]
committed = "views/r15/gme_ss.lib"
built = "build/r15/release/gme_ss.lib"

[[rebuilt]]
committed = "views/r15/gme_ff.lib"
built = "build/r15/release/gme_ff.lib"

[[rebuilt]]
committed = "views/r15/gme_func.sdc"
built = "build/r15/release/gme_func.sdc"

[[rebuilt]]
committed = "views/r15/gme_shift.sdc"
built = "build/r15/release/gme_shift.sdc"

# CROSSINGS
# scan_en is free in shift mode, so the second stage's functional input stays live there too
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func", "shift"]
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
