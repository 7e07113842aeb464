Release 1.4: release 1.3's function on release 1.2's outline
=============================================================

Release 1.4 lays release 1.3's sources out anew on release 1.2's outline, macro plan, pin plan, grid
and feed points at 833 ps, as a replacement for release 1.2's macro in the standard cores (plan,
Re-implementation of the standard macro (release 1.4)). This record holds the layout and its
comparison with run e of run 018_release, the two scratch runs that decided the ``[frozen]`` keys,
the sign-off runs, the own checks and the tries that see them fail, and a retry of release 1.3.1's
rtl check. Every layout step is the flow's (``make r14-layout``, 8 threads).

The layout
----------

Synthesis is the derivative's: the two synthesis stamps (``build/lc/synth/inputs.md5`` and
``build/r14/synth/inputs.md5``) are byte-identical, so ``make r14-synth`` took the derivative's results
(``SYNTH_REUSE_DIR``); ``build/r14/synth/gme.v`` is byte for byte ``build/lc/synth/gme.v`` and the
ECO's ``build/eco/synth/gme.v`` (75,193 cells). The flow then ran from the netlist to the GDS in 68 s.
Every stage's DEF has the MD5 of the same stage of run e, which laid the ECO's synthesis out with the
same flow on the same outline:

============  ==============  ==============
Stage         Run e           Release 1.4
============  ==============  ==============
floorplan     145f92e78fb2    145f92e78fb2
pdn           c35f6fe1e53b    c35f6fe1e53b
place         ed7771ef57f6    ed7771ef57f6
cts           137681497fcf    137681497fcf
route         ea3c66e75351    ea3c66e75351
finish        bbc9b5c649fa    bbc9b5c649fa
============  ==============  ==============

The stages' input stamps differ in two places only: the netlist's folder (``build/lc/synth`` or
``build/r14/synth`` against ``build/eco/synth``; the same content) and the floorplan plan, which
moved from ``flow/floorplan.tcl`` into ``flow/plan_gme.tcl`` in run 019_lc without changing any DEF.
So release 1.4's first layout is run e's, as the plan asks. The flow's own figures: setup +21.5 ps
and hold +8.0 ps after routing in its own extraction, one gcell edge over capacity at the last global
route, 0 router violations, 52.74% utilization (15,063 um2 of cells with taps and ties over
28,559 um2; 51.43% after placement). Every target was met, so no setting was changed and no other
layout was made.

The frozen keys
---------------

Two scratch runs of ``signoff run CONFIG --only frozen``, each with its own output folder and not
committed, compared the layout with release 1.2's routed DEF (MD5 35467e01453c):

* ``build/r14_frozen_try`` with ``signoff/gme_14.toml`` as committed (``keep`` = ports, pins,
  pin_order, outline; ``layers`` = M8, M9, V7, V8): 8 of 8 items passed, 117 s.
* ``build/r14_frozen_all`` with every key (ports, pins, pin_order, outline, netlist, logic, placement,
  clock_tree, base_layers) and every layer from M1 to M9 and V1 to V8: 8 of 26 passed, 164 s.

.. code-block:: text

   pass ports 0 changes
   pass pins 0 changes
   pass pin_order 0 changes
   pass outline 0 changes
   fail netlist 83784 changes: _080890_ (added), ...
   fail logic 23152 changes: rst_detector (its cell or an input differs), ...
   fail placement 81061 changes: _080945_ (was 99.36 95.58 R0, is 63.126 32.94 R0), ...
   fail clock_tree 13815 changes: clkbuf_0__025232_ (removed), ...
   fail base_layers 915331 changes: FILLER_0_1099 (FILLERxp5_ASAP7_75t_L gone from 60.426 1.08 R0), ...
   fail layer/M1 87511 changes ... fail layer/M7 2146 changes
   pass layer/M8 0 changes
   pass layer/M9 0 changes
   fail layer/V1 87511 changes ... fail layer/V6 2146 changes
   pass layer/V7 0 changes
   pass layer/V8 0 changes

The footprint (ports, pin shapes, pin order, outline) and the grid on M8 and M9 with their vias are
release 1.2's; everything that a new implementation makes anew differs, M5 and M6 too, whose straps
are release 1.2's but share their layers with the new signal wires. The committed table keeps the
first eight (plan, Footprint and the frozen keys).

Sign-off
--------

Each sign-off below is a whole run of ``signoff/gme_14.toml``; the first in a scratch folder, the
others through ``make r14-signoff``, which first makes release 1.2's routed DEF and checks its MD5
(``start-check``) and writes the port budget reference into the hand-off constraints.

=====================================================  ===============================================
Run                                                    Verdict
=====================================================  ===============================================
``signoff run signoff/gme_14.toml``, in the scratch    FAIL: 29 passed; rebuilt (no views committed
folder ``build/r14_first``                             yet) and record (no rows yet) failed; 33 min
``make r14-signoff SIGNOFF_FLAGS=--record``            SIGNOFF PASS, 30 passed (record not applicable
                                                       while recording); wrote 16 rows for ``gme-14``;
                                                       every own check passed; 34 min
``make r14-signoff SIGNOFF_FLAGS=--release``           SIGNOFF PASS, 31 passed, record 18 of 18; every
                                                       own check passed; 36 min
=====================================================  ===============================================

Two attempts did not run to the end. ``--record`` and ``--release`` together are refused ("SIGNOFF
ERROR: CI and releases compare figures with the record; write it in a run of your own"). A
``--record`` run started beside the scratch run was stopped by the machine's out-of-memory killer
after its coverage check (each sign-off held about 12 GB, and the gate simulations, mutants and rtl
check ran beside them on 47 GB); sign-offs run one at a time since.

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  rtl          7 of 7 items passed, 1704 s
           note: not a full proof: 197 of 76040 compare points rest on 20000 random cycles
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gme-14: 30 passed; not applicable: antenna, levels, faults, record

Figures (the same in every run above):

==========================================  ==================================
Figure                                      Value
==========================================  ==================================
Setup at SS, func / shift                   +28.2 ps / +790.7 ps
Hold at SS / TT / FF, both modes            +27.9 / +15.4 / +8.2 ps
Port registers from the mean arrival        10.7 ps (sign-off); ``make r14-port-skew``
                                            10.6 ps at SS, 10.2 ps at FF
Mean insertion delay, SS / FF               288.7 / 179.6 ps
Die area (box) / core                       49,618 um2 / 48,660 um2
Cell area (sign-off, no taps) / wire        14,920 um2 / 574,189 um
Power at TT on the workload                 33.00 mW
Static IR drop at TT                        1.39% (9.74 mV) on VSS, 1.19% (8.31 mV) on VDD
Router violations, drc, lvs                 0, pass, pass
Synthesized cells / placed cells            75,193 / 81,649
rtl check                                   7 of 7 items; 197 of 76,040 points on random cycles
==========================================  ==================================

The first sign-off's picks of the port budget reference, from its effective constraints of ``func``,
are ``u_output.m_axis_tdata[24]`` at SS and ``u_warp.u_hgroup.g_lane[1].u_lane.part_q[2]`` at FF
(``flow/references_14.txt``, ``make r14-signoff-references``). ``make r14-reference`` timed each
corner in a session of its own and named ``u_output.m_axis_tdata[11]`` in the hand-off constraints,
within 0.60 ps of both picks' early and late latency (the two-corner session had named
``u_fitter.u_scorer.p2_low[1]``, 0.85 ps off at FF).

Own checks
----------

Each passed on the layout in the ``--record`` run (``make r14-signoff``):

* ``check-floorplan-final``: utilization 52.74% inside the band of 52.5 to 53.5%, notch, pins, macros,
  16 chains, 21 VDD and 14 VSS feed points, signal layers M1 to M7;
* ``vt-share``: 0 SLVT of 81,649 cells; ``scan-sim``: 16 chains of 1,509 and 1,510 flops return
  1,574 bits each; ``xsim``: control outputs known after reset; ``eqcheck``: the final netlist
  equivalent to the patched RTL; ``eco-formal``: the sequencer's properties on the patched copy;
* ``port-skew``: 10.6 ps at SS and 10.2 ps at FF of 30 ps (the router's parasitics);
* ``views``: the abstract read back, the models within 1.0 ps of the block in 15 of 15 rows at SS
  and FF, and the hand-off constraints within 0.65 ps of sign-off in 8 of 8 worst slacks (the largest,
  func setup at FF: 177.83 against 178.48 ps);
* ``abstract-check``: the built abstract (363 pins, 405 shapes) and both models (9 pins, 4 buses)
  equal release 1.2's committed views in every compared item;
* ``insertion-check``: 288.7 ps at SS (-8.0 ps of 10) and 179.6 ps at FF (+1.2 ps of 5) against
  release 1.2's 296.7 and 178.4 ps, from sign-off's parasitics of each corner.

Tries that see the new checks fail:

* ``make abstract-check-try``: release 1.4's committed abstract and models pass against release
  1.2's (363 pins with 405 shapes; 9 pins and 4 buses in each model); a copy of the abstract with
  ``rst_n`` moved 0.576 um along the west edge fails ("pin rst_n: shapes differ"), and a copy of the SS
  model with that pin renamed fails ("pin rst_n is missing", "pin rst_x is new").
* ``make r14-utilization-try``: the final floorplan check with the band of 52.5 to 53.5% fails on the
  placed DEF (51.43%, "under the lower bound of 52.5%").
* ``make r14-insertion-check-try``: the insertion check fails against release 1.1's figures (272.5 ps
  at SS and 167.3 ps at FF).

The insertion check's method was first tried on release 1.2: the port-skew script, given sign-off's
parasitics of each corner (``build/signoff/gme/parasitics/SS.spef`` and ``FF.spef``), reads 296.7 ps
at SS and 178.4 ps at FF, sign-off's figures (with the router's own parasitics it reads 292.8 and
175.6 ps).

Release 1.3.1's rtl check, again
--------------------------------

``signoff run signoff/gme_eco.toml --only rtl --out build/rtl_retry_eco_s9`` on the ECO's layout
(DEF MD5 238b91736e18) fell back as before: OPEN, 5 of 6 items, the same 28 detector registers
(``dark``, ``score_s3``) after the second read, 169 registers of the RTL and 168 of the netlist
unpaired, 603 s. The 'tool:' row stands, now also naming release 1.4, whose layout of the same netlist
on the same outline passes the check.

CI
--

CI on commit baa8fac, from a clean clone with an empty HOME, ran its 24 steps in 14 minutes and
failed one: release 1.4's placement stopped at once with "mv: cannot stat 'build/eco/src.md5.new'".
The derivative's and release 1.4's groups both stamp the patched sources, and the stamp's temporary
file had one name for both makes, so one removed the other's. Each make now writes its own temporary
file and renames it into place (commit e43c746); fifteen pairs of makes stamping side by side then
ended clean, and CI on commit e43c746 passed all 24 steps in 12 minutes (the derivative's and
release 1.4's groups side by side after the shared synthesis).
