Working warp RTL on 224 x 224 um
================================

This run took a snapshot of the warp re-cut while it was in progress (RTL of 05:17 UTC over commit
4a32fdf, 76,742 cells) through the whole flow at 224 x 224 um, to size the outline and to try two
changes.

Setup repair after placement
----------------------------

Placement used to run ``repair_design`` alone, so its report showed the raw placement. The worst
paths then ran through the fitter's scorer (``u_fitter.u_scorer.term_low[5][13]``, -115.3 ps), not
the warp evaluator. A ``repair_timing -setup`` with ``scan_en`` held at 0 now follows
``repair_design``, and a Vt swap by slack after it would take any path still failing to SLVT.

===================================  ===========  ===========
Placed setup at SS, func             Before       After
===================================  ===========  ===========
WNS                                  -103.6 ps    +42.5 ps
TNS                                  n/a          0.0
Cells swapped to SLVT                0            0
===================================  ===========  ===========

The tree stage then swapped 20 cells to SLVT on its own misses.

Hold margin on global routes
----------------------------

On global routes, repair pads every end that meets hold narrowly, for crosstalk, which sign-off
does not time. With a margin of 5 ps that took 2,125 buffers, and with 2 ps still 2,172. A margin
just under 0 turns the padding off:

=====================  ================  ==============  =================
Route hold margin      Buffers at route  Flow hold       Sign-off hold
=====================  ================  ==============  =================
5 ps                   2,125             +8.6 ps
2 ps                   2,172             +8.2 ps
-0.001 ps              3                 +2.0 ps         +1.7 ps (FF)
=====================  ================  ==============  =================

Sign-off on the last of these passed slack (setup +35.8 ps at SS), and, in a second run, placement,
grid, macros, electrical, routing, exceptions, constrained, clocks and sdc. The next run, on the
finished warp RTL, showed this margin to be too thin (run 005).

The floorplan check read 53.1% (15,415 um2 over 29,025 um2), so the finished RTL, larger again,
needs a wider box than 224 um.

Unchecked: drc, lvs, power, ir and equivalence.
