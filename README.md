# Brezno-GME

Brezno-GME is the AV1 global motion estimator of one encoder core: a flat hard
macro on ASAP7 at 889 ps (1.125 GHz) with six SRAMs. It finds corners on
decimated luma, matches them against the previous frame, fits an affine model
and scores candidate models by warping 8x8 blocks with the AV1 shear filter,
bit-exact to the specification. Work enters on a 256-bit AXI4-Stream on the west
edge and results leave on a 64-bit AXI4-Stream on the south edge.

![Routed layout](doc/layout.png)

Status: not signed off. One `make signoff` run from a clean checkout of commit 362f515
(`runs/008_release.rst`, repeated with the same figures at 1c60b96) rebuilt everything to GDS and
gave SIGNOFF OPEN: 28 checks pass in both modes
at every corner, and rtl stays open on a row that starts with `tool:` in `signoff/pending`, because
the check pairs three RTL registers of the warp lanes with nothing. The project's own checks, the
equivalence check of the final netlist against the RTL and the hand-off views passed in the same run.
RTL is frozen at commit a23c521 (the RTL files are unchanged since), and the figures below come from
that run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 889 ps, 27 ps uncertainty, 5% OCV | slack >= 0 | +28.8 ps (func), +841 ps (shift) | sign-off slack |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +26.2 ps SS, +7.8 ps FF, both modes | sign-off slack |
| Port budgets, drivers and loads | as locked | met | sign-off sdc, constrained |
| Port registers near the mean clock arrival | 30 ps | 11.0 ps (sign-off), 9.7 ps (own script) | sign-off clocks, `make port-skew` |
| Utilization of the area left by macros, halos and notch | 53% | 52.5% on a 228.5 x 228.5 um box | `make check-floorplan-final` |
| SLVT share | at most 25% | 0% | `make vt-share` |
| Static IR drop per rail | at most 3% | 1.30% (9.1 mV) at 33.1 mW | sign-off ir, power |
| Throughput, ready high | at most 70 cycles a block | 65.7 | bench `workload` |
| Throughput, ready low on 10% | at most 72 | 65.7 | bench `backpressure` |
| Cells | about 54,000 planned, 162,000 ceiling | 78,889 synthesized, 91,038 placed | sign-off size, placement |
| DRC, LVS, routing | clean | 0 router violations, drc and lvs pass | sign-off |
| Coverage | 90% lines and branches | 100% and 100% (4 written exclusions) | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | sign-off mutants |
| RTL against final netlist | every register equal | 7 registers unpaired by the check (tool row); proved equal by `make eqcheck` | sign-off rtl (open) |

Closed: timing in both modes at every corner, clocks, electrical, placement, grid, routing, DRC, LVS,
power, IR drop, equivalence to synthesis, gate-level simulation, coverage, mutants, the goals, the
record, the scan shift through all 16 chains, the four-state reset check, and the hand-off views
(`make views`: GDS, LEF, netlist, SPEF, SDC of both modes, timing models at SS and FF; see
`doc/integration.rst`).

Open:
- The rtl check (`signoff/pending`, `runs/008_release.rst`). The detector's candidate stores are
  listed under `[[retimed]]` and pass on the random cycles. The sum and carry registers of three
  warp lanes fail because the check names one partial-sum register of each lane by its flat bit
  index and pairs it with nothing; we take that as a fault of the check, and the sequential
  equivalence check of the final netlist stands in.
- The SRAMs have only a typical timing view and placeholder power, so every figure that rests on
  them (SRAM paths, power, IR drop, the timing models) is an estimate.
- The workload host sends superblocks only once the frame's model is out, so the throughput figure
  leaves out the fitter's start-up of about 7,000 cycles.
- Four mutants survive within the bars (`u_lb.read_qq` stuck at 1, the detector's slot 5 lookup,
  the warp row_last reload, the hgroup buffer gate ignoring the stall). We argue each equivalent at
  the ports, without a proof; the equivalence checker gave no answer on the first two
  (`runs/009_mutant_survivors.rst`).
- The FF timing model shows -1.1 ps of hold on `scan_in` with ideal input edges, and the models
  leave out the `rst_n` exceptions (`doc/integration.rst`). No check was run on the views.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (the specification: units, memories, throughput, floorplan, clocking, power, timing budget), `interface.rst` (ports, packets, results and ordering), `integration.rst` (hand-off views and integration notes), `design_review.rst` |
| `rtl/` | the SystemVerilog RTL, one module per file; SRAMs, clock gates and the reset synchronizer behind wrappers |
| `model/` | the bit-exact reference model in Python and the AV1 tables |
| `tb/`, `tests/cases/` | the self-checking top-level bench, its case generator and the generated cases; the four-state reset bench; the scan shift bench |
| `constraints/` | SDC by clock and interface, for the flow and for each mode |
| `flow/` | layout stages in OpenROAD commands: floorplan, scan swap, grid, placement and stitching, clock tree, routing, finishing |
| `scripts/` | the project's own checks: floorplan and scan targets, SLVT share, port clock skew, scan chains; SRAM view copies and the notch cut of the hand-off LEF |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything tied to the tools (see `tools/README.rst`) |

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off, and the
tools listed in `tools/README.rst` (synthesis, layout, simulation and
equivalence), OpenROAD and KLayout, all installed on the build machine.

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff run signoff/gme.toml --only lock,design,bench,coverage,mutants` |
| `make synth` | synthesis at the slow corner |
| `make place` | the flow through placement |
| `make check-floorplan` | the floorplan and scan targets on the placed design |
| `make early` | sign-off's early checks on the placed DEF |
| `make eqcheck` | equivalence of the last flow netlist against the RTL |
| `make xsim` | the four-state reset simulation |
| `make views` | the hand-off views in `build/views`, from the finished layout |
| `make signoff` | every result from a clean checkout to GDS, then the whole sign-off, the own scripts, the equivalence check and the views (40 minutes on 8 threads) |

CI (`.ci/run`) runs the model's self-checks, `make test`, the flow through
placement, the floorplan check, the early sign-off, the equivalence check and the
four-state reset simulation. On commit 1c60b96 it passed all eight steps in 11.9 minutes from a
clean clone with an empty HOME (9.6 minutes on 362f515 with the machine to itself).
