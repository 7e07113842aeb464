Release 1.5: the bank-hold mends, scan_en timed, and the fitter's worst start-up
=================================================================================

This record holds the runs of 2026-12-27 behind release 1.5 and the interface and plan changes made
beside it.

The fitter's worst start-up
---------------------------

The plan's frame rate (Throughput, Frame rate) counts the fitter's start-up, from the last luma beat
of a frame to its MODEL packet. Its worst case was derived from the RTL (release 1.3's sources, which
release 1.4 lays out) and then measured on a case built to reach it. Each term starts where the one
before it ends:

==========================================  ==================================  ==========
Term                                        Where                               Cycles
==========================================  ==================================  ==========
Last beat through the input buffer and      front end skid buffer, ``ST_LUMA``  65
the luma register (32 samples a beat)       serializer, detector input
Detector's last group and the virtual       detector group sequencer, 16        529
groups of rows H and H+1, at W = 480        slots a group: 16 (W/16 + 3) + 1
Matcher, 256 current features, each         one record a cycle, 3 SRAM + 1      66,571
reading all 256 previous records            stage: 256 (256 + 4) + 11
Fitter, N = 256 pairs, 64 hypotheses,       draw 11, fetch 7, solve 174,        31,130
three refits, no exit taken                 score N + 9; refit N + 259; rest
                                            N + 17
Total                                                                           98,295
==========================================  ==================================  ==========

Every early exit (a late or early record in the matcher, a degenerate draw, a zero determinant, a
refit or final status that stops) only shortens a term, and no term waits on data otherwise: the
divider always takes 27 steps and the multiply-accumulate is a fixed five-stage pipeline. The figure
assumes the output ready and no other packet ahead of the MODEL packet at the output (one warp and
one STATUS packet could add about 4 cycles), and no load-stream traffic holding the last luma row.

Two scratch simulations, not committed, checked it. The bench's ``frames`` run gave its 47,041
cycles again, and a probe bound into the block split its 480-wide frames into 65 and 529 cycles as
above and its fitter (N = 180, 48 hypotheses, one singular, three refits) into the formula's 19,498.
A case built to the worst case (480 x 270 frames, 256 dots moved by one sample, radius 63, ratio
16, 64 hypotheses, three refits, a seed for which no hypothesis is degenerate or singular and every
refit runs; the reference model gives 256 features, 256 pairs, status 0 and 256 inliers) passed the
bench with its MODEL packet 98,295 cycles after the last luma beat, at 833 and at 889 ps.
The bench counts from the last luma beat accepted at the port, which for a frame that another frame
follows is the next frame's row 0 header in the input buffer; from the frame's own last beat, the
47,041 of ``frames`` is 47,111.

With 98,295 cycles a 2160p frame with two models takes 17,127,735 cycles, 15.22 ms at 1.125 GHz
(65.7 frames a second) and 14.27 ms at 833 ps (70.1 frames a second).

The bank-hold mends on the bench
--------------------------------

The new run ``bank_hold`` (``eco/README.rst``, Bank-hold mends) and the earlier runs were simulated in
the simulator on scratch file lists (the patched RTL, the SRAM models of the cycle comparison, the
patched bench), each once:

==============================================  ============================================================
Front end                                       ``bank_hold``
==============================================  ============================================================
release 1.3's (releases 1.3.1, 1.4, 2.0)        BENCH FAIL: stalled for 100,000 cycles at input operation 29
                                                (CONFIG 62, segment 0)
only the ``FRAME_END`` mend (``holds_open``)    BENCH FAIL: the same stall
only the wait's mends (abort, field check)      BENCH FAIL: extra BLOCK packets in segment 4 (the WINDOW
                                                after FRAME_END 10 taken)
the abort with the old field check              BENCH FAIL: segment 2, CONFIG 62 with hyps 0 taken (code 5
                                                for the later CONFIG 62 where code 2 was expected)
release 1.5's                                   BENCH PASS
==============================================  ============================================================

Release 1.5's RTL passes the eleven earlier runs too, and the generator writes their files unchanged
with the new model. The two first versions of the run, ``held_config`` and ``after_frame_end``,
failed and passed in the same way; sign-off's design check allows at most 12 bench runs, so they were
joined into ``bank_hold`` (``make r15-test``: lock, design, bench passed).

Layouts
-------

Synthesis of the patched copy: 75,116 cells in synthesis's count, 75,110 in sign-off's. Both layouts below ran the flow from the netlist to the
GDS on 8 threads in about two minutes.

The first layout, with release 1.4's settings (routed DEF MD5 6d84e6b292ce, 52.61% utilization),
passed ``make r15-signoff SIGNOFF_FLAGS=--record`` with SIGNOFF PASS (30 passed, rtl 7 of 7, setup
+37.9 ps at SS, hold +7.8 ps at FF) and every own check but the insertion delay:

.. code-block:: text

   FAIL  ss: mean insertion 323.2 ps, release 1.2's 296.7 ps, difference +26.5 ps (tolerance 10.0 ps)
   FAIL  ff: mean insertion 193.0 ps, release 1.2's 178.4 ps, difference +14.6 ps (tolerance 5.0 ps)

Its tree had path depth 8 to 9 (release 1.4: 6 to 9) and 338 to 353 ps of latency in the tree
builder's estimate (release 1.4: 292 to 313); the root's second level was a BUFx12 where release 1.4
has a BUFx24. Four trial trees from the same placement, each routed and measured with the port-skew
script on the flow's parasitics, are in the plan (Release 1.5, Layout); at most 100 um between tree
cells was the only one inside both bounds, and became release 1.5's setting. Its layout (routed DEF
MD5 1dea20d276fe, the trial's route byte for byte) is the release layout: 52.70% utilization.

Sign-off
--------

Each run below is a whole run of ``signoff/gme_15.toml`` through ``make r15-signoff``, which first
makes release 1.2's routed DEF and checks its MD5 (start-check, 35467e01453c) and writes the port
budget reference into the hand-off constraints. Two partial runs, each in its own output folder, gave
the effective constraints from which ``make r15-signoff-references`` wrote ``flow/references_15.txt``
before the views were committed: ``--only timing,crossings`` on the first layout (9 passed) and
``--only slack`` on the release layout (1 passed).

==========================================  ======================================================
Run                                         Verdict
==========================================  ======================================================
first layout, ``SIGNOFF_FLAGS=--record``    SIGNOFF PASS, 30 passed, rtl 7 of 7; own checks all
                                            pass but the insertion delay (above); its record rows
                                            were taken back
release layout, ``--record``                SIGNOFF FAIL, 29 passed, rtl 5 of 6 (28 registers of
                                            ``u_detector.u_fast``); wrote 16 rows for ``gme-15``;
                                            own checks all pass
``signoff run --only rtl``, release         the same 28 registers (624 s); the check's folder
layout, own folder                          shows the first read, the read that fails on the SV
                                            syntax and the second, optimised read
release layout, plain, with the pending     SIGNOFF OPEN, 30 passed, open: rtl; record 18 of 18;
row                                         own checks all pass: "sign-off and project checks
                                            ran, none failed"
==========================================  ======================================================

``--release`` was not run: an open row fails it. Figures of the release layout (the same in both of
its whole runs):

==========================================  ==================================
Figure                                      Value
==========================================  ==================================
Setup at SS, func / shift                   +13.7 ps / +787.6 ps
Hold at SS / TT / FF, both modes            +27.1 / +15.4 / +8.3 ps
Port registers from the mean arrival        15.2 ps (sign-off)
Mean insertion delay, SS / FF               304.5 / 182.3 ps (``make r15-insertion-check``)
Die area (box) / core                       49,618 um2 / 48,660 um2
Cell area (sign-off, no taps) / wire        14,908 um2 / 569,456 um
Placed cells                                81,641
Power at TT on the workload                 32.71 mW
Static IR drop, VSS / VDD                   1.35% / 1.21%
Coverage; mutants                           100% of lines and branches; 28 of 30, 18 of 20
Hand-off check                              8 of 8 figures within 0.50 ps
Timed endpoints                             126,177 (release 1.4: 100,954, with scan_en held)
==========================================  ==================================

From ``scan_en``, the layout's timer without its delay for inputs that switch together, on the
parasitics of sign-off's ``--only slack`` run and with ``constraints/gme_shift_timed.sdc``, one corner
a session: 25,219 endpoints (24,152 SE pins, 1,067 clock-gate test enables); setup +1,641.1 ps (SE)
and +1,681.3 ps (test enable) at SS, +1,987.3 and +2,004.9 ps at FF; hold +74.5 and +209.7 ps at SS,
+30.6 and +105.6 ps at FF. The same sessions give sign-off's worst figures over all endpoints
(+787.6 ps of setup at SS, +8.3 ps of hold at FF). The model check compares the models' ``scan_en``
arcs with the block at the functional period: -249.3 ps of setup at SS and +72.8 ps of hold in both.

The rtl check's 'tool:' rows
----------------------------

Release 1.3.1's row was tried again: ``make eco`` rebuilt the ECO's layout (DEF MD5 238b91736e18),
and ``signoff run signoff/gme_eco.toml --only rtl`` in its own folder reported the same 28 registers
(548 s, OPEN on the row). Release 1.5's release layout falls back the same way, twice; the first
layout of the same netlist passed. A scratch variant, not committed, wrote the unit's register arrays
``excess`` and ``part`` as vectors (75,345 cells, a tree of depth 6 to 9, a new layout): the check
passed it, 7 of 7 items, on its first read, without the second read, so the variant does not show the
vectors mending the fallback, and it is not part of the release. The row for release 1.5 stands in
``signoff/pending`` with these runs.

Clean run and CI
----------------

Commit 453089f was cloned into an empty folder, with ``build`` an empty folder beside it, and ``make
r15-signoff`` was run once on 2026-12-27 from 11:02 to 11:41 (8 threads, beside CI for its first 15
minutes). It built release 1.2's layout and checked its MD5 (35467e01453c), then release 1.5's sources,
synthesis and layout, which came out with the release layout's routed DEF MD5 (1dea20d276fe), and
signed it off: SIGNOFF OPEN, 30 passed, open: rtl (the 'tool:' row), record 18 of 18; every own check
passed ("sign-off and project checks ran, none failed").

``.ci/run`` passed all 31 steps on commit 1edee0a (release 1.5's settings, before its views were
committed) in 18 minutes and on commit 453089f in 15 minutes, each from a clean clone with an empty
HOME and beside a sign-off.
