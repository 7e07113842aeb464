Grade at 833 ps
===============

Run 014_grade_833 takes the block of release 1.1 (commit e7218bc) to a functional clock of 833 ps
(1.2 GHz) with the RTL, the bench and every other target unchanged. It ran on 2026-12-25 in the
working tree, in three steps, with the layout on 8 threads.

Step 1: the release 1.1 layout at 833 ps
----------------------------------------

The routed DEF of run 013_release (MD5 7201158f44dd) was timed by ``signoff run signoff/gme.toml
--only timing`` in a folder of its own, with the constraints of commit 32b66b7 (period 833 ps, port
budgets unchanged) and nothing else changed, 11.0 minutes:

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
slack                                  FAIL: setup at SS, func, -25.3 ps,
                                       ``u_fitter.u_solver.u_mac.prod4[24]`` to ``acc[55]``;
                                       38 of 50,370 endpoints miss, by 282 ps in all
hold                                   +8.4 ps at FF, as at 889 ps
shift mode                             passes (the reset's bound follows the period)
parasitics, electrical, corners,       PASS
exceptions, constrained, clocks, sdc
=====================================  ==========================================================

``make timing-classes PATHS_WINDOW=300`` on the same DEF and sign-off's SS parasitics found the
same 38 endpoints and the same worst slack. By class (the plan's timing budget has the table with
the fixes planned): fitter multiplier and accumulator 16 failing (worst -25.3 ps), fitter divider,
scorer and control 16 (-13.1 ps), warp control 3 (-5.0 ps), detector and the rest 2 (-4.2 ps), warp
lanes 1 (-0.6 ps); SRAM reads, the stall fan-out (+116.8 ps), the shear-parameter broadcast
(+260.1 ps) and the ports (+35.2 ps) none. Every worst path is set by cell delay (wire at most 3% of
its data delay).

Step 2: synthesis and layout at 833 ps
--------------------------------------

Synthesis at 833 ps gave 75,281 cells (74,959 at 889 ps), 24,140 registers, netlist MD5
1cd49d53983d. The layout ran through every stage in 1 minute 5 seconds with the flow of release
1.1 and the new constraints. Its own reports:

=========================  ================  ================  =================================
Stage                      Setup WNS, SS     Hold WNS          Vt swap
=========================  ================  ================  =================================
Placement, before repair   -161.5 ps         -                 -
Placement, after repair    +10.4 ps          -                 0 cells to SLVT
Tree, after repair         +17.6 ps          +5.7 ps           0 cells to SLVT
Routed, extracted          +12.3 ps          +9.0 ps           0 cells to SLVT (global routes)
=========================  ================  ================  =================================

Global routing left 2 gcell edges over capacity, the router 0 violations. The floorplan check reads
15,077 um2 of cells and taps, 52.8% of the 28,559 um2 left by macros, halos and notch, on the 1.1
outline (222.75 um box). The routed DEF has MD5 35467e01453c. A second ``make layout`` after a
comment-only change of the constraints gave the same netlist and DEF.

``make signoff`` on this tree (36.0 minutes) gave SIGNOFF FAIL with two checks failed: ``rebuilt``
(the committed views were still those of 1.1) and ``record`` (period_ns and max_delays_ns 0.833
against the recorded 0.889, power_mw 32.96 against 31.45). Every other check passed, and so did
the project's own checks, the views, the model check (15 of 15 rows within 1 ps at each corner)
and the hand-off check (8 of 8 within 0.87 ps):

=====================================  ===============================
Figure                                 Sign-off
=====================================  ===============================
Setup slack, SS / TT / FF, func        +20.95 / +133.1 / +171.4 ps
Setup slack, SS, shift                 +778.0 ps
Hold slack, SS / TT / FF, both modes   +20.5 / +15.4 / +8.5 ps
Power at TT, workload at 833 ps        32.96 mW, leakage 0.092 mW
Static IR drop at TT                   1.37% (9.6 mV)
Placed cells                           81,364
Standard-cell area                     14,934 um2
Port clock skew                        16.5 ps
SLVT share                             0%
Mean register insertion, SS / FF       296.7 / 178.4 ps
=====================================  ===============================

``make timing-classes`` on this layout (the plan has the table): no endpoint fails; the fitter's
accumulator is the worst at +21.0 ps, then the fitter's control (+24.8 ps) and the warp lanes
(+37.2 ps).

No ECO stage was run, since nothing was left to mend after routing. The views were then committed
(commit 77a1f9b), and ``make signoff SIGNOFF_FLAGS=--record`` recorded the figures (run
015_release).

Step 3: power at 889 ps and the timer's joint-input term
--------------------------------------------------------

``make power-889`` ran sign-off's power check alone on the same layout with
``constraints/gme_func_889.sdc`` and the workload at 0.889 ns (8.8 minutes): 31.80 mW, leakage
0.092 mW, over a workload of 50.24 us. A first try without the workload's period failed the check,
which holds the workload's clock to the constraints' period.

``make handoff-check-try SDC=build/views/gme_func.sdc PNR_PLAIN_TIMING=/dev/null`` keeps the router
timer's joint-input term in the hand-off sessions. Worst setup at SS 20.36 ps against 20.93 ps
without it (0.57 ps), at FF 171.22 against 171.49 ps; hold unchanged at both corners. The same on
the release 1.1 tree of run 013_release: 29.82 against 30.52 ps at SS (0.70 ps), 214.82 against
214.99 ps at FF, hold unchanged.
