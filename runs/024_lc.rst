Release 2.0 on release 1.5's sources
=====================================

Release 2.0's derivative ``gme_lc`` had release 1.3's front end, so a frame whose last luma row was
lost or never sent stalled the input at the next ``CONFIG`` for its bank until reset, and a tag's
packets taken after its ``FRAME_END`` could meet the bank's next tag (design review, Q1 to Q3). This
record holds the runs that moved release 2.0 onto release 1.5's sources, which carry the mends
(``eco/README.rst``, Bank-hold mends), laid it out anew on its own outline and signed it off. No ECO
or metal-change script was made: the RTL change reaches registers across the front end, and a new
layout of the derivative takes about a minute. All runs on 2026-12-27, 8 threads where the flow sets
them.

Sources and the bench run
-------------------------

``flow/variant_lc.mk`` now names release 1.5's copy (``build/r15/src``, written by ``make r15-src``)
and ``signoff/gme_lc.toml`` its ``design.json``, so the derivative's bench runs ``bank_hold`` with the
other twelve runs. The synthesis stamps of the derivative and of release 1.5 are byte-identical (the
same sources and settings), so ``make lc-synth`` took release 1.5's results: ``build/lc/synth/gme.v``
is byte for byte ``build/r15/synth/gme.v`` (75,110 cells in sign-off's count, 24,153 registers).

``make lc-bank-hold-try`` runs sign-off's bench on a scratch copy of release 1.5's sources whose RTL
is release 1.3's (the RTL of release 2.0 before this change), with release 1.5's bench and cases, under
release 2.0's configuration, and ``bank_hold`` alone. It fails, as it must:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   FAIL  bench        0 of 1 items passed, 19 s
   BENCH FAIL: cycle 100530: stalled for 100000 cycles at input operation 29 (header 2a), waiting for fitter 2 warp evaluator 2
   BENCH FAIL: 1 errors in bank_hold

Input operation 29 is segment 0's ``CONFIG`` 62, which waits for the bank that tag 60's unfinished
frame holds. The same run passes on the mended sources in every sign-off
below (bench 15 of 15 items). This try stops at segment 0, since the bench ends a run at its first
stall, so the segments of the packets after ``FRAME_END`` (4 to 6) do not run on these sources; run
023_r15 saw segment 4 fail (extra BLOCK packets from the ``WINDOW`` taken after ``FRAME_END`` 10) on
release 1.3's front end with only the wait's mends added. The target runs in CI.

Layout
------

``make lc-layout`` with release 2.0's settings unchanged but for the sources (234.7 um box, notch 0.50
W x 0.45 H, ``flow/plan_lc.tcl``), 68 s from the netlist to the GDS:

==============================  ==============================================================
Figure                          Value
==============================  ==============================================================
Routed DEF MD5                  a6271d8d7066
Setup at SS, the flow's route   +22.8 ps, TNS 0
Hold, the flow's route          +8.4 ps
Global route                    11 gcell edges over their adjusted capacity by one track each,
                                all with free tracks
Router violations               0
Placed cells                    81,101 (LVT 33,945, RVT 47,156, SLVT 0)
Utilization (floorplan check)   52.73%: 15,069 um2 of cells and taps over 28,577 um2
Regions, placed                 north band 48.8%, south arm west 52.9%, east 51.5%
Regions, routed                 50.0%, 54.5%, 52.7%
==============================  ==============================================================

It met every target on the first run, so no setting was changed. The layout picture is
``doc/layout_lc.png`` (``make doc/layout_lc.png``).

Sign-off
--------

The views were written and committed first (``make lc-commit-views``: the LEF is unchanged, the models
and constraints are new), then ``make lc-signoff SIGNOFF_FLAGS=--record`` ran the whole sign-off and
every own check (46 minutes, beside a run of the rtl check alone on release 1.5):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 394 s
   PASS  ir           2 of 2 items passed, 1366 s
   PASS  gatesim      24 of 24 items passed, 1792 s
   PASS  rtl          7 of 7 items passed, 2510 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS gme-lc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff: sign-off and project checks ran, none failed

It wrote release 2.0's rows of ``runs/signoff.csv``. Then ``signoff run signoff/gme_lc.toml --release
--out build/signoff_lc_release`` on the same tree (48 minutes, beside CI for its first 19):

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2141 s
   PASS  rtl          7 of 7 items passed, 2846 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gme-lc: 30 passed; not applicable: frozen, antenna, levels, faults

The views, the recorded rows and the picture were committed as release 2.0, commit a87c639.

==========================================  ========================  ========================
Figure (sign-off)                           This layout (024_lc)      Release 2.0 before (019_lc)
==========================================  ========================  ========================
Function                                    release 1.5's             release 1.3's
Setup, SS, ``func`` / ``shift``             +30.9 / +774.8 ps         +37.7 / +781.0 ps
Hold, SS / TT / FF                          +26.9 / +14.0 / +6.9 ps   +27.8 / +15.6 / +6.9 ps
Synthesized cells, registers                75,110, 24,153            75,193, 24,152
Placed cells                                81,101                    81,186
IR drop, VSS / VDD (TT)                     2.39% / 1.15%             2.43% / 1.20%
Power at TT, workload                       32.88 mW                  32.81 mW
Port registers from the mean arrival        15.3 ps                   10.7 ps
Mean insertion, SS / FF                     284.5 / 173.2 ps          283.2 / 172.7 ps
rtl check                                   7 of 7 items              7 of 7 items
Coverage; mutants                           100%; 28 of 30, 18 of 20  100%; 28 of 30, 18 of 20
==========================================  ========================  ========================

The mutant survivors are release 1.2's four (19, 28, 95, 108). The mean insertion delay is the
register tree's mean clock arrival with sign-off's parasitics of each corner (``port-skew`` with
``PORT_SKEW_SPEF=build/signoff/gme-lc/parasitics/SS.spef``, and FF), equal to sign-off's figure;
release 2.0 has its own slot and no bound on it.

Own checks (all passed in the same make): floorplan at the end with regions and feed points, SLVT
0%, scan shift of the 16 chains (1,509 and 1,510 flops, 0 mismatches), equivalence of the final
netlist with release 1.5's RTL, reset X, port skew (12.1 ps at FF, 16.3 ps at SS with the flow's
parasitics), the sequencer's properties on release 1.5's sources (``build/lc/formal``), the views
with the abstract's read-back and the model check, the hand-off check and the renamed views' check
and read-back. The hand-off check read every worst slack within 0.78 ps of sign-off's:

.. code-block:: text

   Mode   Corner  Check  Hand-off  Sign-off  Difference  Hand-off endpoint
   func   SS      setup  30.87     30.92     -0.05       u_warp.u_hgroup.g_lane[0].u_lane.part_q[41]$_DFF_P_/D
   func   SS      hold   26.94     26.95     -0.00       u_warp.u_load.look_mat[1][11]$_DFF_P_/SI
   func   FF      setup  160.81    160.03    +0.78       clockgate$_4/ENA
   func   FF      hold   7.52      6.93      +0.59       u_warp.u_load.look_mat[1][11]$_DFF_P_/SI
   shift  SS      setup  774.82    774.82    +0.01       u_rst_sync.stage1$_DFF_P_/D
   shift  SS      hold   26.94     26.95     -0.00       u_warp.u_load.look_mat[1][11]$_DFF_P_/SI
   shift  FF      setup  807.68    807.68    -0.00       u_rst_sync.stage1$_DFF_P_/D
   shift  FF      hold   7.52      6.93      +0.59       u_warp.u_load.look_mat[1][11]$_DFF_P_/SI
   handoff-check: PASS: 8 of 8 figures within 1.0 ps

The constraints' writer picked ``u_frontend.g_bank[1].body_q[83]`` as the port budgets' reference
register. At FF the hand-off constraints read hold 0.59 ps better than sign-off, inside the 1 ps
that the specification allows; the derivative keeps the writer's pick, as before.

``make lc-timing-classes PATHS_WINDOW=400`` sorted the endpoints within 400 ps of failing (13,885,
none failing) into release 1.2's classes; the table is in the plan (Derivative of release 2.0, Timing
at 833 ps).

The 'tool:' rows tried again
----------------------------

``signoff run signoff/gme_15.toml --only rtl --out build/signoff_r15_rtl`` on release 1.5's release
layout (DEF MD5 1dea20d276fe): OPEN, 5 of 6 items, the same 28 registers of ``u_detector.u_fast``
(``dark``, ``score_s3``), 169 and 168 registers unpaired, 914 s. ``signoff run signoff/gme_eco.toml
--only rtl --out build/signoff_eco_rtl`` on release 1.3.1's layout: OPEN, 5 of 6 items, the same 28
registers, 655 s. Both rows stay in ``signoff/pending``.

Clean run and CI
----------------

Commit a87c639 was cloned into an empty folder, with ``build`` an empty folder beside it, and ``make
lc-signoff`` was run once on 2026-12-27 from 14:40 to 15:35 (54 minutes, 8 threads, beside CI for 21
of them). It built release 1.3's and release 1.5's patched copies, synthesized release 1.5's sources
(no release 1.5 build was there to take results from), laid the derivative out with the release
layout's routed DEF MD5 (a6271d8d7066), wrote the five committed views byte for byte, and gave the
same verdict with the record compared:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  gatesim      24 of 24 items passed, 2165 s
   PASS  rtl          7 of 7 items passed, 2866 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gme-lc: 30 passed; not applicable: frozen, antenna, levels, faults
   handoff-check: PASS: 8 of 8 figures within 1.0 ps
   signoff: sign-off and project checks ran, none failed

CI (``.ci/run``) passed 32 of 32 steps from a clean clone with an empty HOME on commit 9173405 (the
settings and CI of this change; 19 minutes, beside the ``--release`` run) and on commit 41bbc08 (the
records and documents; 21 minutes, beside the clean run); the ``lc_bank_hold`` step took 40 and 30 s.
