Brezno-GME releases
===================

Release 2.0
-----------

Release 2.0 of Brezno-GME is commit 9a0aa48: a second hard macro, ``gme_lc``, for the
encoder-core variant whose larger reference cache takes a notch of 0.50 W x 0.45 H of the bounding
box. It is release 1.3's function (release 1.2's frozen RTL with the ``min_inliers`` patch of
``eco/`` applied to a copy), laid out anew on a square box of 234.7 um (55,084 um2, the locked goal
57,500) with the notch at x 117.35 to 234.7 and y 129.085 to 234.7 um, at 833 ps in ``func`` and
4.0 ns in ``shift``, with release 1.2's ports, pin edges and order, port budgets, drivers, loads,
constraints, scan and crossings (plan, Derivative of release 2.0). Every hand-off view names the cell
``gme_lc`` (LEF macro, Liberty cell, GDS top structure, netlist module, constraints' design), so that
one chip library holds it beside release 1.3.1's ``gme``; the views are committed in ``views/lc``
(integration notes, Release 2.0).

``signoff/gme_lc.toml`` gives **SIGNOFF PASS**, the rtl check included (run 019_lc), with setup
+37.7 ps at SS, hold +6.9 ps at FF, 52.6% utilization, 0% SLVT, 2.43% static IR drop and port
registers within 10.7 ps of the mean clock arrival; ``signoff run signoff/gme_lc.toml --release``
on the same tree gives SIGNOFF PASS, and ``--record`` wrote the derivative's rows in
``runs/signoff.csv``. One ``make signoff`` from a clean checkout of the release commit (run
020_release) ran the three configurations and every own check and ended with no failure: release 1.2
SIGNOFF PASS, release 1.3.1 SIGNOFF OPEN on its 'tool:' row alone, release 2.0 SIGNOFF PASS.
Releases 1.2 and 1.3.1 are unchanged (routed DEF MD5 35467e01453c and 238b91736e18).

======================================  ==========================  ==========================
Figure                                  Release 2.0 (run 019_lc)    Release 1.3 (run 016)
======================================  ==========================  ==========================
Box, notch                              234.7 um, 0.50 W x 0.45 H   222.75 um, 0.40 W x 0.35 H
Setup slack, SS, func                   +37.7 ps                    +7.5 ps
Hold slack, SS / TT / FF                +27.8 / +15.6 / +6.9 ps     +21.9 / +15.4 / +8.5 ps
Synthesized cells, registers            75,193, 24,152              75,193, 24,152
Placed cells                            81,186                      81,477
Utilization                             52.6%                       52.8%
Power at TT, workload, 833 ps           32.81 mW                    32.96 mW
IR drop                                 2.43%                       1.37%
Cycles a block (workload, ready low)    65.7, 65.7                  65.7, 65.7
======================================  ==========================  ==========================

Release 1.3.1
-------------

Release 1.3.1 of the Brezno-GME hard macro is commit f297fe8. It ships release 1.3's netlist,
layout, abstract and timing models unchanged (DEF MD5 238b91736e18) and new hand-off constraints for
both modes in ``views/eco``. Their port budgets count from
``u_detector.u_mean.product_carry[19]`` instead of ``u_corr.wdata_q[6]``, the register whose early and
late clock arrival at SS and at FF come nearest those of the registers that sign-off picks at each
corner, so the constraints now agree with sign-off within 0.62 ps in every worst slack (release 1.3:
hold at SS 1.95 ps low). A top that read release 1.3's constraints saw its input hold at SS 2 ps
tighter than sign-off's; with these it sees sign-off's figure.

The rtl check of the ECO's configuration stays open as a fault of the sign-off command, now with the
runs that trace its fallback to the ECO's netlist (plan, The rtl check on the ECO; run 018_release),
so release 1.3.1 is not signed off: its verdict is SIGNOFF OPEN, and ``signoff run
signoff/gme_eco.toml --release`` fails on that item alone. Release 1.2 signs off with SIGNOFF PASS.
One ``make signoff`` from a clean checkout of the release commit (run 018_release) ended with no
failure. The layout picture ``doc/eco_layout.png`` shows where the ECO went.

Release 1.3
-----------

Release 1.3 of the Brezno-GME hard macro is commit 085b027. It adds the CONFIG field ``min_inliers``
(bits 127:122): the fitter accepts its best hypothesis only with at least
max(3, ``min_inliers``) inliers, and MODEL status 2 reports the best count when
it falls short. Values 0 to 3 keep release 1.2's behaviour, and a host must now
write 0 to 3 there to get it (integration notes, Release 1.3). The change was
made as a functional ECO on release 1.2's routed database, which stays the
frozen design: ``make signoff`` still rebuilds release 1.2 unchanged, and ``make
eco`` applies the patch in ``eco/`` to a copy of the sources and brings the
change into the routed layout (plan, Functional ECO of release 1.3; run
016_eco). The ports, pins, outline, clock tree, grid and every target of
release 1.2 stay; the abstract is unchanged.

The ECO's configuration, ``signoff/gme_eco.toml``, passes every check but the
rtl check, which reports 28 detector registers as different after pairing
registers through a second read of the RTL that names the detector's arrays
otherwise. That item stands open as a fault of the sign-off command, with the
ECO's equiv check and ``make eco-eqcheck`` standing in, so release 1.3 is not
signed off. Its hand-off constraints read hold at SS 1.95 ps below sign-off's,
over the hand-off check's 1 ps bar, which also stands open. One ``make signoff``
from a clean checkout of the release commit (run 017_release) gave SIGNOFF PASS
for release 1.2 and SIGNOFF OPEN for release 1.3, with the same netlist and DEF
as run 016_eco; ``signoff run signoff/gme_eco.toml --release`` on the same tree
gave SIGNOFF FAIL on the rtl check alone, since a release leaves nothing open.

======================================  ==========================  ==========================
Figure                                  Release 1.3 (run 016)       Release 1.2 (run 015)
======================================  ==========================  ==========================
Setup slack, SS, func                   +7.5 ps                     +21.0 ps
Hold slack, SS / TT / FF                +21.9 / +15.4 / +8.5 ps     +20.5 / +15.4 / +8.5 ps
Synthesized cells, registers            75,193, 24,152              75,281, 24,140
Placed cells                            81,477                      81,364
Utilization                             52.8%                       52.8%
Power at TT, workload, 833 ps           32.96 mW                    32.96 mW
IR drop                                 1.37%                       1.37%
Cycles a block (workload, ready low)    65.7, 65.7                  65.7, 65.7
Cells added, removed, resized, moved    134, 21, 19, 0              -
Nets rerouted                           345                         -
Scan chains                             1,508 to 1,521 flops        1,508 to 1,509 flops
======================================  ==========================  ==========================

Release 1.2
-----------

Release 1.2 of the Brezno-GME hard macro is commit 0aabb31: the 1.2 GHz grade,
with the functional clock at 833 ps, the project's own target below the
specification's limit of 889 ps. The RTL is that of release 1.1 (frozen at
commit 18bd691), and so are the function, the bench, the cycles at every port,
the pins, the outline and every target but the period; scan shift stays at
4.0 ns. Synthesis and layout were redone at 833 ps. The flow's setup repair
closed the grade on its own: the Vt swap by slack found no failing path, so no
cell is SLVT, no RTL change was needed and no ECO stage was run (plan, Timing
budget). The views now include the flat constraints of both modes at 833 ps
among the committed files. Run 014_grade_833 holds the timing of the 1.1 layout
at 833 ps and the closure; run 015_release the clean build.

One ``make signoff`` from a clean checkout of the release commit gave
SIGNOFF PASS (30 passed; frozen, antenna, levels and faults not applicable, 36.4
minutes), and the project's own checks passed; ``signoff run
signoff/gme.toml --release`` on the same tree gave SIGNOFF PASS as well (30 passed, 31.4 minutes), with the
release bars and the record compared. ``signoff/pending`` is empty.

======================================  ==========================  ==========================
Figure                                  Release 1.2 (run 015)       Release 1.1 (run 013)
======================================  ==========================  ==========================
Functional clock                        833 ps (1.2 GHz)            889 ps (1.125 GHz)
Setup slack, SS, func                   +21.0 ps                    +30.7 ps
Hold slack, FF                          +8.5 ps                     +8.4 ps
SLVT share                              0%                          0%
Die                                     222.75 um box, 49,618 um2   the same
Routed utilization                      52.8%                       52.7%
Cells                                   75,281 synthesized,         74,959 synthesized,
                                        81,364 placed               81,696 placed
Power at TT, workload                   32.96 mW (31.80 at 889 ps)  31.45 mW
Static IR drop at TT                    1.37%                       1.26%
Throughput                              65.7 cycles a block         65.7 cycles a block
Frame rate at 2160p, two models         70.3 frames a second        65.9 frames a second
======================================  ==========================  ==========================

Release 1.1
-----------

Release 1.1 of the Brezno-GME hard macro is commit e7218bc, with the RTL
frozen at commit 18bd691. It is the 1.125 GHz grade (889 ps). It keeps the function,
the clock and every target of 1.0 and recovers area and power: constant and
equal registers go in synthesis, except the 235 that the rtl check needs by
name; four RTL changes take out 345 registers that neither the function nor a
timing report needs (every output matches 1.0 cycle for cycle on every bench
run); the layout repairs setup in functional mode and places without its own
buffering; and the outline is redrawn at 52.7%. The views are those of 1.0 and
a hand-off constraint check more; ``gme.spef`` is now extracted as sign-off
extracts it, and the constraints carry the derates, drivers and loads and name
the port budgets' reference register (Integration notes, Hand-off constraints).
Run 013_release gives the clean build, run 012_recovery the trials.

One ``make signoff`` from a clean checkout of the release commit gave SIGNOFF
PASS (30 passed; frozen, antenna, levels and faults not applicable), and the
project's own checks passed; ``signoff run signoff/gme.toml --release`` on the
same tree gave SIGNOFF PASS as well (30 passed, 28.9 minutes), with the release
bars and the record compared. ``signoff/pending`` is empty.

======================================  ==========================  ==========================
Figure                                  Release 1.1 (run 013)       Release 1.0 (run 011)
======================================  ==========================  ==========================
Setup slack, SS, func                   +30.7 ps at 889 ps          +40.2 ps
Hold slack, FF                          +8.4 ps                     +8.1 ps
Die                                     222.75 um box, 49,618 um2   228.5 um box, 52,212 um2
Routed utilization                      52.7%                       52.3%
Cells                                   74,959 synthesized,         79,160 synthesized,
                                        81,696 placed               90,216 placed
Registers                               24,140                      25,588
Power at TT, workload                   31.45 mW                    33.0 mW
Static IR drop at TT                    1.26%                       1.37%
Throughput                              65.7 cycles a block         65.7 cycles a block
======================================  ==========================  ==========================

Open in 1.1: the area recovery reached 6.4% of routed cell area on the 1.0
outline, against an aim of 10% (plan, Size, Recovery); the RTL changes rest on
reasoning and a per-cycle comparison with 1.0, not on a proof; 200 compare
points of the rtl check rest on random cycles; mutants 19, 28 and 108 rest on
arguments and mutant 95 on ``make formal``; the estimates of 1.0 (SRAM timing
and power, fitter start-up) stand.

Release 1.0
-----------

Release 1.0 of the Brezno-GME hard macro is commit 1ffa43d, with the RTL frozen
at commit 98583c3. It was made with one ``make signoff`` from a clean checkout of
that commit (run 011_release), which gave SIGNOFF PASS: 30 checks pass in both
modes at SS, TT and FF, and frozen, antenna, levels and faults have nothing to
judge. ``signoff run signoff/gme.toml --release`` on the same tree gave SIGNOFF
PASS as well (30 passed, the same four not applicable, 22.8 minutes), with the
release bars and the record compared. ``signoff/pending`` is empty.

Views
~~~~~

=====================  =========================================================
View                   Where
=====================  =========================================================
GDS                    ``build/views/gme.gds``
LEF abstract           ``views/gme.lef`` (committed), ``build/views/gme.lef``
Timing model, SS       ``views/gme_ss.lib`` (committed), ``build/views/gme_ss.lib``
Timing model, FF       ``views/gme_ff.lib`` (committed), ``build/views/gme_ff.lib``
Netlist                ``build/views/gme.v``
Parasitics             ``build/views/gme.spef``
Constraints            ``build/views/gme_func.sdc``, ``build/views/gme_shift.sdc``
=====================  =========================================================

The committed LEF and models are what a clean build gives, which the sign-off
checks (``rebuilt``). ``make views`` also reads the abstract back against the
layout and holds each model to the block's own timing within 1 ps.
The integration notes give the outline, pins, supply, clock insertion delay,
port budgets, power, scan and reset.

Main figures
~~~~~~~~~~~~

======================================  ==========================================
Figure                                  Run 011_release
======================================  ==========================================
Setup slack, SS, func                   +40.2 ps at 889 ps
Hold slack, FF                          +8.1 ps
Die                                     228.5 x 228.5 um box, L-shaped, 52,212 um2
Cells                                   79,160 synthesized, 90,216 placed
Power at TT, workload                   33.0 mW, 14.55 mW of it SRAMs
Static IR drop at TT                    1.37%
Throughput                              65.7 cycles a block
======================================  ==========================================

Open items
~~~~~~~~~~

No sign-off check is open. These rest on estimates or arguments:

* SRAM timing (typical view, derated by 10%) and SRAM power (specified figures).
* 134 compare points of the rtl check (the fitter scorer's products) rest on
  random cycles; ``make eqcheck`` proves the whole netlist equal to the RTL.
* Surviving mutants 19, 28 and 108 rest on arguments. Mutant 113 is proved
  unobservable by ``make formal``.
* The frame rate (65.9 frames a second at 2160p) uses the largest fitter start-up
  that the bench measured.
* The models leave out the ``rst_n`` exceptions and the derate on clock-to-output.

Rebuilding
~~~~~~~~~~

From a clean checkout, with ``build`` empty or linked to an empty folder::

    make signoff

This synthesizes the RTL, runs every layout stage to the merged GDS, writes the
views, runs the whole sign-off and then the project's own checks
(26.5 minutes on 8 threads for 1.0). ``make test`` runs the sign-off of sources,
bench, coverage and mutants alone.
