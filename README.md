# Brezno-GME

Brezno-GME is the AV1 global motion estimator of an encoder core: a flat hard macro on ASAP7 with
six SRAMs, at 833 ps (the 1.2 GHz grade). It finds corners on decimated luma, matches them against
the previous frame, fits affine models and scores them by warping 8x8 blocks with the AV1 shear
filter, bit-exact to the specification. Work enters on a 256-bit AXI4-Stream on the west edge and
results leave on a 64-bit AXI4-Stream on the south edge. Two macros are offered to the chip:
release 1.5 (`gme`, 222.75 um box) for the standard cores, and release 2.0 (`gme_lc`, 234.7 um box
with a larger notch) for the large-cache cores, with release 1.5's function but `scan_en` untimed.

![Release 1.5's routed layout](doc/layout_r15.png)

Release 1.5's routed layout (run 023_r15, DEF MD5 1dea20d276fe), drawn by `make doc/layout_r15.png`:
the six SRAMs, the standard cells coloured by unit, the ports; logic between registers is grey.

| Target | Specification | Release 1.5, `gme` (run 023_r15) | Release 2.0, `gme_lc` (run 024_lc) | Check |
|---|---|---|---|---|
| Setup at SS, 27 ps uncertainty, 5% OCV | >= 0 at 833 ps (`func`), 4.0 ns (`shift`) | +13.7 ps, +787.6 ps | +30.9 ps, +774.8 ps | sign-off slack |
| Hold at SS, TT, FF, both modes | >= 0 | +27.1, +15.4, +8.3 ps | +26.9, +14.0, +6.9 ps | sign-off slack |
| Port budgets, drivers, loads | as locked, every port | met; `scan_en` timed in `shift` (+1,641 ps setup at SS, +30.6 ps hold at FF) | met but `scan_en`, which is held in both modes and timed in none | sign-off sdc, constrained, slack |
| Port registers from the mean clock arrival | at most 30 ps | 15.2 ps | 15.3 ps | sign-off clocks |
| Mean insertion delay, SS / FF | within 10 / 5 ps of release 1.2's 296.7 / 178.4 ps (standard slot) | 304.5 / 182.3 ps | 284.5 / 173.2 ps (own slot, no bound) | `make r15-insertion-check` |
| Footprint | release 1.2's ports, pins, order, outline, M8/M9 grid (standard slot) | 0 changes; abstract and models equal | own outline | sign-off frozen, `make r15-abstract-check` |
| Die area | at most 52,213 um2 (standard), 57,500 (2.0) | 49,618 um2 | 55,084 um2 | sign-off goals |
| Utilization (cells over area left by macros, halos, notch) | 52.5 to 53.5% | 52.70% | 52.73% | floorplan check |
| SLVT share | at most 25% | 0% | 0% | `make vt-share` |
| Static IR drop per rail, TT | at most 3% | 1.35% VSS, 1.21% VDD | 2.39% VSS, 1.15% VDD | sign-off ir |
| Power at TT on the workload | stated | 32.71 mW | 32.88 mW | sign-off power |
| Cycles a block, ready high / low on 10% | at most 70 / 72 | 65.7 / 65.7 | 65.7 / 65.7 | bench |
| Cells | at most 162,000 | 75,110 synthesized, 81,641 placed | 75,110, 81,101 | sign-off size |
| RTL against final netlist | every register | open: 'tool:' row, 28 registers of `u_detector.u_fast` (`make r15-eqcheck` proves the netlist equal to the RTL) | 7 of 7 items | sign-off rtl |
| DRC, LVS, routing | clean | pass | pass | sign-off |
| Hand-off constraints against sign-off | within 1 ps | 8 of 8 within 0.50 ps | 8 of 8 within 0.78 ps | `make r15-views`, `make lc-views` |
| Coverage; mutants | 90%; 85% of 30, 70% of 20 | 100%; 28 of 30, 18 of 20 | 100%; 28 of 30, 18 of 20 | sign-off |

## Status

- Release 1.5, `signoff/gme_15.toml`: **SIGNOFF OPEN**, 30 checks passed, `frozen` among them, and
  the rtl check open on a 'tool:' row in `signoff/pending`: on this layout the check falls back as on
  release 1.3.1's netlist (the first layout of the same netlist passed it; the release layout was
  kept for the slot's insertion delay). `make r15-eqcheck` stands in. Every own check passes (run
  023_r15).
- Signed off: release 2.0, `signoff/gme_lc.toml`, SIGNOFF PASS, the rtl check included, with
  `--record` and with `--release` (30 passed, record 18 of 18; run 024_lc): release 1.5's function
  (the bank-hold mends) in a new layout of its own outline; the bench's `bank_hold` run passes, and
  `make lc-bank-hold-try` (in CI) sees it fail on release 2.0's sources before the mends. Release 1.4, `signoff/gme_14.toml`,
  SIGNOFF PASS (run 021_r14); release 1.2, `signoff/gme.toml`, SIGNOFF PASS (run 015_release).
  Release 1.5 replaces 1.4 in the standard slot; 1.2 stays its footprint reference and the ECO's
  start.
- Open: release 1.3.1 (the ECO, `signoff/gme_eco.toml`) is SIGNOFF OPEN on the same check's 'tool:'
  row, retried in run 024_lc with the same result, as was release 1.5's; `make eco-eqcheck` stands in.
- Miss: release 2.0 holds `scan_en` in both modes as releases 1.2 to 1.4 do, so no path from it is
  timed and its models carry no arc for it; only release 1.5 times it.
- Open: releases 1.2 to 1.4 keep the front-end faults that releases 1.5 and 2.0 mend (a lost last
  luma row stalls the input until reset; a tag's packets after its FRAME_END reach the bank's next
  tag).
- No ECO or metal-change script was made for release 2.0's new layout; none stays in the tree for it.
- Release 2.0 is commit a87c639 and release 1.5 commit 453089f; figures come from run 024_lc
  (release 2.0; the same in its clean run of `make lc-signoff` on a87c639, which rebuilt the layout
  and views byte for byte) and run 023_r15 (release 1.5; the same in its clean run of
  `make r15-signoff` on 453089f).

Weaknesses, each with its detail:
- Release 1.5's insertion delay sits 7.8 ps above release 1.2's at SS and 3.9 ps at FF, 2.2 and 1.1
  ps inside the bounds; a new layout of the same netlist with the default tree settings missed them
  (plan, Release 1.5, Layout). The top sees the shift on its interface paths.
- The rtl check falls back on some layouts of release 1.3's and release 1.5's netlists (one of five
  in run 019_lc, one of two in run 023_r15, release 1.5's release layout among them); it passes on
  releases 1.4 and 2.0 as laid out (plan, The rtl check on the ECO; Sign-off of release 1.5), so a
  new layout of either must pass it again.
- The SRAMs have only a typical timing view and placeholder power, replaced by the specified
  figures; SRAM paths, power, IR drop and the models carry that estimate (plan, Memories).
- Release 2.0's units are placed without regions, and its IR drop (2.39%) is nearer the bar
  (plan, Derivative of release 2.0, Regions).
- Four mutants survive within the bars, one proved unobservable and three resting on arguments
  (runs 009_mutant_survivors and 010_backpressure).
- The models leave out the `rst_n` exceptions and carry no derate on clock-to-output arcs; the
  hand-off check compares worst slacks only (integration notes).
- The stall sweep reaches 11 of the warp sequencer's 20 states (plan, Throughput).

Per-release detail, the other pictures, every open item in full and all make targets are in the release
notes.

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off, the tools listed in
`tools/README.rst` (synthesis, layout, simulation, equivalence), OpenROAD, KLayout and SymbiYosys,
installed on the build machine, and the Python package python-sat (`pip install python-sat`).

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff run signoff/gme.toml --only lock,design,bench,coverage,mutants` |
| `make synth`, `make place`, `make layout` | synthesis, the flow through placement, the flow to GDS (release 1.2) |
| `make r15-TARGET`, `make r14-TARGET`, `make lc-TARGET` | TARGET for release 1.5 (`build/r15`), 1.4 (`build/r14`) or 2.0 (`build/lc`) |
| `make r15-src`, `make r15-test` | release 1.5's patched sources, which release 2.0 reads too; their model tests and sign-off's bench (the `bank_hold` run among them) |
| `make lc-bank-hold-try` | the `bank_hold` run seen to fail on release 2.0's sources before the mends |
| `make check-floorplan`, `make early` | the floorplan check and sign-off's early checks on the placed design |
| `make eqcheck`, `make xsim`, `make formal` | equivalence against the RTL, reset X simulation, sequencer properties |
| `make r15-views`, `make r15-commit-views` | release 1.5's hand-off views and checks, and their copy into `views/r15` |
| `make r15-signoff` | release 1.5's sign-off and own checks (`SIGNOFF_FLAGS=--record` records) |
| `make signoff` | every result from a clean checkout, then the sign-off and own checks of releases 1.2, 1.3.1, 2.0, 1.4 and 1.5 |

CI (`.ci/run`) runs the model's self-checks, `make test`, release 1.2's flow through placement with
its floorplan check, early sign-off, equivalence, reset X and properties, the ECO's tests and cycle
comparison, release 1.5's sources with their model tests and bench, and the flows of releases 2.0,
1.4 and 1.5 through placement side by side with their floorplan checks, early sign-offs and the
tries that see their own checks fail on bad input (release 2.0's `bank_hold` try among them).
On commit 41bbc08 it passed all 32 steps in 21 minutes from a clean clone with an empty HOME,
beside a sign-off (run 024_lc); the later commits change records and documents only.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (the specification), `interface.rst`, `integration.rst`, `design_review.rst`, `release.rst` |
| `rtl/`, `model/` | the SystemVerilog RTL; the bit-exact reference model and the AV1 tables |
| `tb/`, `tests/cases/` | the self-checking bench, its cases, the reset and scan benches, the sequencer properties |
| `constraints/`, `flow/` | SDC by clock and interface; layout stages in OpenROAD commands, each release's plan and settings |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configurations, the locked limits and the list of open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `views/` | released views of release 1.2 (`views/`), 1.3.1 (`eco/`), 2.0 (`lc/`), 1.4 (`r14/`) and 1.5 (`r15/`) |
| `eco/` | release 1.3's and release 1.5's changes as patches on the sources |
| `tools/` | everything tied to the tools (`tools/README.rst`) |
