Brezno-GME releases
===================

Release 2.0
-----------

Release 2.0 of Brezno-GME is commit a87c639: the second hard macro, ``gme_lc``, for the
encoder-core variant whose larger reference cache takes a notch of 0.50 W x 0.45 H of the bounding
box. It is release 1.5's function (release 1.2's frozen RTL with the ``min_inliers`` patch and the
bank-hold mends of ``eco/`` applied to a copy, which ``make r15-src`` writes), laid out anew on a
square box of 234.7 um (55,084 um2, the locked goal 57,500) with the notch at x 117.35 to 234.7 and
y 129.085 to 234.7 um, at 833 ps in ``func`` and 4.0 ns in ``shift``, with release 1.2's ports, pin
edges and order, port budgets, drivers, loads, constraints, scan and crossings (plan, Derivative of
release 2.0). Every hand-off view names the cell ``gme_lc`` (LEF macro, Liberty cell, GDS top
structure, netlist module, constraints' design), so that one chip library holds it beside the
standard cores' ``gme``; the views are committed in ``views/lc`` (integration notes, Release 2.0).
Its layout and views replace those of commit 9a0aa48 (run 019_lc), which had release 1.3's function;
the abstract is unchanged.

- A ``CONFIG`` that waits for a bank holding another tag aborts that tag's luma frame in progress, so
  a frame whose last row is lost or never sent no longer stalls the input until reset; a ``CONFIG``
  that waited gets its field check (code 2) once the bank is free.
- After a tag's ``FRAME_END``, its ``MODEL``, ``SOURCE``, ``WINDOW`` and ``FRAME_END`` packets are code
  2, so no pass, gain or configuration read of one tag meets the bank's next tag (interface notes,
  FRAME_END; the same interface as release 1.5).
- ``scan_en`` stays untimed, a listed miss: both modes hold it by case analysis, so no path from it is
  timed and the models carry no arc for it (release 1.5 times it).

``signoff/gme_lc.toml`` gives **SIGNOFF PASS**, the rtl check included (7 of 7 items), with
``--record`` and with ``--release`` (30 passed, record 18 of 18; run 024_lc): setup +30.9 ps at
SS, hold +6.9 ps at FF, 52.73% utilization, 0% SLVT, 2.39% static IR drop on VSS and 1.15% on VDD,
port registers within 15.3 ps of the mean clock arrival, and every own check passing; the bench's
``bank_hold`` run passes, and ``make lc-bank-hold-try`` sees it fail on release 2.0's sources before
the mends. One ``make lc-signoff`` from a clean checkout of the release commit rebuilt the layout
(DEF MD5 a6271d8d7066) and the five committed views byte for byte and gave the same verdict, record
18 of 18, every own check passing; CI passed 32 of 32 steps on commit 41bbc08 in 21 minutes. No ECO
or metal-change script was made for this layout. Releases 1.2, 1.3.1, 1.4 and 1.5 are unchanged (routed
DEF MD5 35467e01453c, 238b91736e18, bbc9b5c649fa and 1dea20d276fe).

======================================  ==========================  ==========================
Figure                                  Release 2.0 (run 024_lc)    Release 2.0 before (019_lc)
======================================  ==========================  ==========================
Function                                release 1.5's               release 1.3's
``scan_en``                             untimed                     untimed
Routed DEF MD5                          a6271d8d7066                93bebac89614
Setup slack, SS, func                   +30.9 ps                    +37.7 ps
Hold slack, SS / TT / FF                +26.9 / +14.0 / +6.9 ps     +27.8 / +15.6 / +6.9 ps
Synthesized cells, registers            75,110, 24,153              75,193, 24,152
Placed cells                            81,101                      81,186
Utilization                             52.73%                      52.6%
Power at TT, workload, 833 ps           32.88 mW                    32.81 mW
IR drop, VSS                            2.39%                       2.43%
Mean insertion, SS / FF                 284.5 / 173.2 ps            283.2 / 172.7 ps
rtl check                               7 of 7 items                7 of 7 items
Cycles a block (workload, ready low)    65.7, 65.7                  65.7, 65.7
======================================  ==========================  ==========================

Release 1.5
-----------

Release 1.5 of Brezno-GME is commit 453089f: release 1.4's function with three mends at the ports
and ``scan_en`` timed in sign-off, laid out anew on release 1.2's outline, macro plan, pin plan, grid
and feed points at 833 ps, as the standard cores' replacement for release 1.4 in the same slot (plan,
Release 1.5: bank-hold mends and scan_en timed). The cell is ``gme`` in every view; the views are
committed in ``views/r15`` (integration notes, Release 1.5). The sources are release 1.3's patched
copy with ``eco/bank_release.patch`` on top (``eco/README.rst``).

- A ``CONFIG`` that waits for a bank holding another tag aborts that tag's luma frame in progress, so
  a frame whose last row is lost or never sent no longer stalls the input until reset.
- A ``CONFIG`` that waited gets its field check (code 2) once the bank is free.
- After a tag's ``FRAME_END``, its ``MODEL``, ``SOURCE``, ``WINDOW`` and ``FRAME_END`` packets are code
  2 (its remaining luma rows are taken), so no pass, gain or configuration read of one tag meets the
  bank's next tag.
- ``scan_en`` is timed in ``shift`` mode at SS, TT and FF, from the port to every SE pin and clock-gate
  test enable, and the timing models carry its arcs.

``signoff/gme_15.toml`` gives **SIGNOFF OPEN**: 30 checks pass, ``frozen`` among them (ports, pins, pin
order, outline and the M8 and M9 grid equal release 1.2's routed DEF), and the rtl check is open on a
'tool:' row in ``signoff/pending``, the same fallback as release 1.3.1's on this layout (28 registers
of ``u_detector.u_fast``; ``make r15-eqcheck`` stands in; plan, Sign-off of release 1.5). Run 023_r15:
setup +13.7 ps at SS, hold +8.3 ps at FF, 52.70% utilization, 0% SLVT, 1.35% static IR drop, port
registers within 15.2 ps of the mean clock arrival, and a mean insertion delay of 304.5 ps at SS and
182.3 ps at FF against release 1.2's 296.7 and 178.4 ps. From ``scan_en`` the worst setup is +1,641 ps
at SS and the worst hold +30.6 ps at FF. Its abstract and models give release 1.2's pins and buses,
and every own check passes. One ``make r15-signoff`` from a clean checkout of the release commit
rebuilt release 1.2's start and release 1.5's layout byte for byte (DEF MD5 1dea20d276fe) and gave the
same verdict, every own check passing; CI passed 31 of 31 steps on it in 15 minutes. Releases 1.2,
1.3.1 and 1.4 are unchanged (routed DEF MD5 35467e01453c, 238b91736e18 and bbc9b5c649fa) and keep
release 1.3's function (1.2: its own) and ``scan_en`` untimed; release 2.0 takes release 1.5's function
in a layout of its own (above).

======================================  ==========================  ==========================
Figure                                  Release 1.5 (run 023_r15)   Release 1.4 (run 021_r14)
======================================  ==========================  ==========================
Function                                with the bank-hold mends    release 1.3's
``scan_en``                             timed in ``shift``          untimed
Setup slack, SS, func                   +13.7 ps                    +28.2 ps
Hold slack, SS / TT / FF                +27.1 / +15.4 / +8.3 ps     +27.9 / +15.4 / +8.2 ps
Synthesized cells, registers            75,110, 24,153              75,193, 24,152
Placed cells                            81,641                      81,649
Utilization                             52.70%                      52.74%
Power at TT, workload, 833 ps           32.71 mW                    33.00 mW
IR drop                                 1.35%                       1.39%
Mean insertion, SS / FF                 304.5 / 182.3 ps            288.7 / 179.6 ps
rtl check                               open, 'tool:'               7 of 7 items
Cycles a block (workload, ready low)    65.7, 65.7                  65.7, 65.7
======================================  ==========================  ==========================

Release 1.4
-----------

Release 1.4 of Brezno-GME is commit cb2a453: release 1.3's function (release 1.2's frozen RTL
with the ``min_inliers`` patch of ``eco/`` applied to a copy) laid out anew on release 1.2's outline,
macro plan, pin plan, grid and feed points at 833 ps, as the standard cores' replacement for release
1.2's macro in the same slot (plan, Re-implementation of the standard macro (release 1.4)). The cell
is ``gme`` in every view; the views are committed in ``views/r14`` (integration notes, Release 1.4).
Its first layout is run e of run 018_release, byte for byte (DEF MD5 bbc9b5c649fa), and it met every
target, so no setting was changed.

``signoff/gme_14.toml`` gives **SIGNOFF PASS** with ``frozen`` applicable and passing (ports, pins,
pin order, outline and the M8 and M9 grid equal release 1.2's routed DEF) and the rtl check included
(7 of 7 items), in a run with ``--record`` and in one with ``--release`` (run 021_r14): setup +28.2
ps at SS, hold +8.2 ps at FF, 52.74% utilization, 0% SLVT, 1.39% static IR drop, port registers within
10.7 ps of the mean clock arrival, and a mean insertion delay of 288.7 ps at SS and 179.6 ps at FF
against release 1.2's 296.7 and 178.4 ps. Its abstract and models give release 1.2's pins and buses.
One ``make signoff`` from a clean checkout of the release commit (run 022_release) ran the four
configurations and every own check and ended with no failure: release 1.2 SIGNOFF PASS, release 1.3.1
SIGNOFF OPEN on its 'tool:' row alone, release 2.0 SIGNOFF PASS, release 1.4 SIGNOFF PASS. CI passed
24 of 24 steps on the release commit in 14 minutes. Releases 1.2, 1.3.1 and 2.0 are unchanged (routed DEF MD5 35467e01453c, 238b91736e18 and
93bebac89614).

======================================  ==========================  ==========================
Figure                                  Release 1.4 (run 021_r14)   Release 1.3.1 (run 016_eco)
======================================  ==========================  ==========================
Layout                                  new, release 1.2's slot     ECO on release 1.2's layout
Setup slack, SS, func                   +28.2 ps                    +7.5 ps
Hold slack, SS / TT / FF                +27.9 / +15.4 / +8.2 ps     +21.9 / +15.4 / +8.5 ps
Synthesized cells, registers            75,193, 24,152              75,193, 24,152
Placed cells                            81,649                      81,477
Utilization                             52.74%                      52.8%
Power at TT, workload, 833 ps           33.00 mW                    32.96 mW
IR drop                                 1.39%                       1.37%
Mean insertion, SS / FF                 288.7 / 179.6 ps            296.7 / 178.4 ps
rtl check                               7 of 7 items                open, 'tool:'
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

Pictures of the other layouts
-----------------------------

.. image:: layout_lc.png
   :alt: Floorplan of the derivative's routed layout

``make doc/layout_lc.png`` draws release 2.0's routed DEF, the derivative ``gme_lc`` (234.7 x 234.7
um box, notch 0.50 W x 0.45 H; run 024_lc): the six SRAMs by instance name, the
standard cells coloured by unit and the ports, without routing. The cell name in its title is the
layout's, ``gme``, under which sign-off reads it (the hand-off views are renamed ``gme_lc``).

.. image:: layout.png
   :alt: Floorplan of release 1.2's routed layout

``make doc/layout.png`` draws release 1.2's routed DEF (run 015_release) in the same way: the
signed-off layout on which release 1.3 was made as an ECO, and the footprint that release 1.4 keeps.

.. image:: eco_layout.png
   :alt: The ECO's routed layout with its changes marked

``make doc/eco_layout.png`` draws the ECO's routed layout (release 1.3.1, run 016_eco) and marks the
cells that differ from release 1.2's: the 12 new bank registers, the 122 other added cells and the 21
removed ones in the fitter's control, and the 19 cells that repair swapped to LVT, with the rerouted
wires and an enlarged panel of the changed area (plan, Where the change went).

Open items and weaknesses
-------------------------

Every release's open items and the weaknesses found by probes, reviews or reasoning, in full (the
README gives one line each).

- Release 1.5's rtl check falls back on its layout (open, 'tool:'), with the same 28 registers of
  ``u_detector.u_fast`` as release 1.3.1's; the first layout of the same netlist passed it, and the
  release layout was chosen for the insertion delay (plan, Sign-off of release 1.5). A scratch variant
  with that unit's register arrays written as vectors, laid out anew, passed the check on its first
  read, so it does not show the vectors mending the fallback; it is not part of the release.
- Release 1.5's mean insertion delay lies 7.8 ps above release 1.2's at SS and 3.9 ps at FF, 2.2 and
  1.1 ps inside the plan's bounds; with the default tree settings the same netlist missed them, so
  a new layout must be measured again (plan, Release 1.5, Layout). Its worst setup path is now the
  ``m_axis_tready`` port path (+13.7 ps), whose register clocks 46.5 ps before the reference's late
  arrival.
- Releases 1.2 to 1.4 keep the front-end faults that releases 1.5 and 2.0 mend: a frame whose last
  luma row is lost or never sent stalls the input at the next ``CONFIG`` for its bank, and a tag's
  packets after its ``FRAME_END`` can meet the bank's next tag.
- Releases 1.2 to 1.4 and 2.0 hold ``scan_en`` in both modes, so no path from it is timed and their
  models carry no arc for it (a miss against the port budgets; release 1.5 times it). A top that
  shifts release 2.0's chains must time ``scan_en`` to the macro's pins itself.
- Release 1.5's models are checked against the block at the functional period, where ``scan_en``'s
  setup slack is negative in both (-249.3 ps at SS), since the port is timed only at the shift clock.

- Release 1.4's mean insertion delay at SS is 288.7 ps, 8.0 ps under release 1.2's 296.7 ps and 2 ps
  inside the plan's bound; a top balanced to release 1.2 sees its interface paths at SS shifted by
  that much (integration notes, Release 1.4). At FF the shift is 1.2 ps.
- Release 1.4's rtl check passes on its layout, which is run e's; run 019_lc saw the check fall back on
  one of five layouts of the same netlist, so a new layout of release 1.4 must pass it again.
- Release 1.4's hand-off constraints name the register nearest sign-off's picks of its layout
  (``flow/references_14.txt``); a layout in which sign-off picked other registers would need that file
  renewed (``make r14-signoff-references``), and the hand-off check shows it.
- Release 1.4's abstract check compares the abstract's pins and the models' pins and buses with
  release 1.2's; the models' arcs and the abstract's obstructions are new, and the top must re-time
  its interface with the new views.
- Release 2.0's units are placed by global placement from the macros, pins and data flow, without
  regions. The detector keeps 52% of its cells in the north band and 48% beside ``u_lb``; the north band
  is 50.0% full against the plan's estimate of about 60%, the south arm's west part 54.5% against about
  42% (routed layout; plan, Regions). The region table gives a cell without a unit name the unit of most
  of its neighbours, so the split by unit is an estimate; the fills by region are exact.
- Release 2.0's static IR drop is 2.39% on VSS, nearer the 3% bar than release 1.2's 1.37%: the notch
  leaves 12 VSS feed points (14 in release 1.2).
- Release 2.0's rtl check passes on its layout (run 024_lc), but the same check falls back on some
  layouts of release 1.3's and release 1.5's netlists (the 234.5 um try of run 019_lc, release 1.5's
  release layout); a new layout of the derivative must be checked again.
- Release 2.0's hand-off constraints read hold at FF 0.59 ps better than sign-off and setup at FF 0.78
  ps better (8 of 8 figures within the 1 ps allowed; run 024_lc).
- The derivative's hand-off views are renamed after sign-off, which reads the layout as ``gme``; that
  they equal what sign-off judged rests on the rename check (each view differs by the name alone).
- Release 1.3.1's rtl check (open, 'tool:' in ``signoff/pending``; run 018_release). The ECO's worst setup path is release
  1.2's own ``u_fitter.state[3]`` to ``u_fitter.u_solver.uop[1]``, whose state decode now also feeds the
  new logic: +7.5 ps against +21.0 ps in release 1.2. All 12 new registers sit in scan chain 7, now
  1,521 flops against 1,508 or 1,509 in the other chains.
- The ECO's pairs of equal nets and its repair points rest on SAT proofs within a conflict budget (an
  undecided proof drops the pair), checked as a whole by sign-off's equiv and by ``make eco-eqcheck``.
  The field's own lines drew no mutant; scratch variants of the patched RTL (an off-by-one compare,
  each bit stuck, no clamp) were each seen to fail the ``min_inliers`` run once (``eco/README.rst``).
- The SRAMs have only a typical timing view (derated by 10% at every corner) and placeholder power,
  replaced by the specified figures (14.55 mW of the 32.96 mW). SRAM paths, power, IR drop and the
  timing models carry that estimate.
- The rtl check proves all but 200 of 76,004 compare points (the fitter scorer's products); those
  rest on 20,000 random cycles, and ``make eqcheck`` proves the whole final netlist equal to the RTL.
- Four mutants survive within the bars. Mutant 95 (the ``S_GEO_CLIP`` reload of ``row_last`` ignoring
  the stall) is proved unobservable by ``make formal``. Mutant 108 (the transpose-buffer gate ignoring
  the stall) rests on a written argument (run 010_backpressure). Mutants 19 (``u_lb.read_qq`` stuck at
  1) and 28 (the detector's slot 5 lookup) rest on an argument (run 009_mutant_survivors).
- The RTL changes of 1.1 rest on reasoning and on a per-cycle comparison of every output with 1.0 on
  every bench run (run 012_recovery), not on a formal proof. Release 1.2 changes no RTL. Release
  1.3's RTL matches release 1.2's cycle for cycle on every output of the ten existing bench runs with
  ``min_inliers`` at 0 to 3 (``make eco-compare``), in the simulator's four-state mode, not in Verilator.
- The stall sweep reaches 11 of the warp sequencer's 20 states, not every cycle of a block's
  schedule, because a stall can only begin when a result enters the evaluator's buffer.
- The frame rate counts the fitter's worst start-up as derived from the RTL (98,295 cycles, run
  023_r15) with the output ready; with the output held low the start-up has no bound.
- The models leave out the ``rst_n`` exceptions, and their clock-to-output arcs carry no derate; the
  top must constrain ``rst_n`` and derate the macro as the integration notes say. The hand-off check
  compares worst slacks only, and its hold at SS comes 0.87 ps short of sign-off's in release 1.2,
  because the constraints name one reference register for both corners. Release 1.3.1's constraints
  name the register that matches sign-off's picks of the ECO's layout (``eco/signoff_references.txt``),
  so a sign-off that picked other registers would need that file renewed; the hand-off check shows it.
- The power at 889 ps of the release 1.2 layout comes from sign-off's power check alone
  (``make power-889``, run 014_grade_833), not from a whole sign-off run at that period.
- The area recovery of release 1.1 missed its aim of 10% (6.4% on the 1.0 outline; plan, Size).

Make targets
------------

The everyday targets stand in the README; this is the full list. ``make r15-TARGET``, ``make
r14-TARGET`` and ``make lc-TARGET`` make any target below with release 1.5's, release 1.4's or release
2.0's settings.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make test``
     - the test command: ``signoff run signoff/gme.toml --only lock,design,bench,coverage,mutants``
   * - ``make synth``
     - synthesis at the slow corner
   * - ``make synth-units``
     - cells, registers and area by unit, from a build that keeps the modules
   * - ``make synth-settings``
     - one synthesis for each register and clock-gate setting, and registers by unit and kind
   * - ``make layout-cells``
     - the cells that layout adds to the synthesized netlist, by kind
   * - ``make place``
     - the flow through placement
   * - ``make check-floorplan``
     - the floorplan and scan targets on the placed design
   * - ``make early``
     - sign-off's early checks on the placed DEF
   * - ``make eqcheck``
     - equivalence of the last flow netlist against the RTL
   * - ``make xsim``
     - the four-state reset simulation
   * - ``make formal``
     - the properties of the warp sequencer's stall terms
   * - ``make timing-classes``
     - every endpoint within 60 ps of failing setup at SS, by class, with cell and wire delay and skew, from sign-off's parasitics (``PATHS_DEF``, ``PATHS_SPEF``, ``PATHS_WINDOW`` for another layout)
   * - ``make power-889``
     - sign-off's power check alone with the functional clock and the workload at 889 ps, in ``build/signoff_power_889``
   * - ``make views``
     - the hand-off views in ``build/views``, from the finished layout, with the abstract's read-back, the model check and the hand-off constraints against sign-off
   * - ``make release-views``, ``make commit-views``
     - the released LEF, models and constraints in ``build/release``, and their copy into ``views/``
   * - ``make eco``
     - release 1.3: the patch applied to a copy (``eco-src``), its synthesis (``eco-synth``), the cones and repair points, and the ECO's steps on release 1.2's routed database (``eco-patch``, ``eco-route``, ``eco-repair``, ``eco-finish``) to ``build/eco/layout/final.gds``
   * - ``make eco-signoff``
     - the sign-off of ``signoff/gme_eco.toml`` and the ECO's own checks (floorplan and scan chains before routing and at the end, scan shift, SLVT, equivalence, reset X, port skew, sequencer properties, cycle comparison, views); ``ECO_SIGNOFF_FLAGS=--record`` records its figures
   * - ``make eco-reference``
     - the ECO's register latencies at SS and at FF, one session each, and the port budget reference register written into the ECO's hand-off constraints (``build/eco/views/reference/reference.rpt``)
   * - ``make doc/eco_layout.png``
     - the picture of the ECO's routed layout with its added, removed and resized cells marked against release 1.2
   * - ``make eco-test``, ``make eco-compare``
     - the ECO's model tests and sign-off of its sources and bench; the cycle comparison of its RTL with release 1.2's
   * - ``make lc-TARGET``
     - release 2.0: TARGET with the derivative's settings on release 1.5's sources, in ``build/lc`` (``lc-layout``, ``lc-check-floorplan-final``, ``lc-views``, ``lc-signoff`` and so on)
   * - ``make lc-renamed-views``, ``make lc-commit-views``
     - release 2.0's views renamed to ``gme_lc``, checked against the flow's views and read back, and their copy into ``views/lc/``
   * - ``make lc-feed-points``, ``make lc-feed-points-try``
     - the derivative's feed points written from its outline into ``signoff/gme_lc.toml``; the floorplan check seen to fail on a point in the notch and one off its strap
   * - ``make rename-check-try``
     - the rename check seen to pass on renamed copies and to fail on copies that still name ``gme`` or differ beyond the name
   * - ``make lc-bank-hold-try``
     - the bench run ``bank_hold`` seen to fail under release 2.0's configuration on release 1.3's RTL with release 1.5's bench and cases (release 2.0's sources before the bank-hold mends)
   * - ``make doc/layout_lc.png``
     - the picture of the derivative's routed layout
   * - ``make r14-start-check``
     - release 1.2's routed DEF made with the frozen design's settings and its MD5 checked (35467e01453c), the start of release 1.4's ``frozen`` check
   * - ``make r14-reference``
     - release 1.4's register latencies at SS and FF, one session each, and the port budget reference written into its hand-off constraints
   * - ``make r14-signoff-references``
     - ``flow/references_14.txt`` from sign-off's effective constraints of release 1.4's layout at SS and FF
   * - ``make r14-abstract-check``, ``make abstract-check-try``
     - release 1.4's abstract and models against release 1.2's committed views; the check seen to pass on release 1.4's committed views and to fail on a moved and a renamed pin
   * - ``make r14-insertion-check``, ``make r14-insertion-check-try``
     - release 1.4's mean insertion delay at SS and FF against release 1.2's; the check seen to fail against release 1.1's figures
   * - ``make r14-utilization-try``
     - release 1.4's final floorplan check seen to fail on the placed figure, below the band
   * - ``make r14-commit-views``
     - release 1.4's views written and copied into ``views/r14/``
   * - ``make doc/layout_r14.png``
     - the picture of release 1.4's routed layout
   * - ``make r14-signoff``
     - release 1.4's sign-off and own checks, after its start and reference
   * - ``make r15-src``, ``make r15-test``
     - release 1.5's sources (release 1.3's copy with ``eco/bank_release.patch``) in ``build/r15/src``; the model's tests and sign-off's lock, design and bench on them
   * - ``make r15-start-check``, ``make r15-reference``, ``make r15-signoff-references``
     - as release 1.4's, for release 1.5 (``flow/references_15.txt``; ``R15_REFERENCE_SIGNOFF`` names the sign-off folder read)
   * - ``make r15-abstract-check``, ``make r15-insertion-check``, ``make r15-insertion-check-try``, ``make r15-utilization-try``
     - release 1.5's abstract and models against release 1.2's, its insertion delay against release 1.2's and release 1.1's, its placed utilization against the band
   * - ``make r15-src-formal``
     - the warp sequencer's properties on release 1.5's sources
   * - ``make r15-commit-views``, ``make doc/layout_r15.png``
     - release 1.5's views written and copied into ``views/r15/``; the picture of its routed layout
   * - ``make r15-signoff``
     - release 1.5's sign-off and own checks, after its start and reference
   * - ``make signoff``
     - every result from a clean checkout to GDS and the released views, then the whole sign-off, the own scripts, the equivalence check and the views, then ``make eco-signoff``, ``make lc-signoff``, ``make r14-signoff`` and ``make r15-signoff``; ``SIGNOFF_FLAGS=--record`` records the figures of releases 1.2, 2.0, 1.4 and 1.5, ``ECO_SIGNOFF_FLAGS=--record`` those of release 1.3
