Whole sign-off from a clean checkout
====================================

Commit 362f515 was cloned into an empty folder, with ``build`` linked to an empty folder, and
``make signoff`` was run once on 2026-12-25 from 09:25 to 10:05 (39.5 minutes on 8 threads). It
synthesized the RTL, ran every layout stage to the merged GDS, ran the whole sign-off command, and
then the project's checks, the equivalence check of the final netlist and the hand-off views.
Every check reached a verdict in both modes (``func``, ``shift``) at every corner (SS, TT, FF).
The verdict was SIGNOFF OPEN: 28 checks passed, 5 had nothing to judge, and rtl stands open on
its ``tool:`` row in ``signoff/pending``. The design is therefore not signed off.

The synthesized netlist (MD5 8ca05e3c9a77) and the routed DEF (MD5 0e4f59f88042) are those of the
working tree, and every figure equals that of run 007_signoff. The record check found all 18
recorded figures within 2% of ``runs/signoff.csv``.

Lines from the run::

    synthesis: 78895 cells, 24791.3 um2, 14 s, H_LANES=2
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    6 of 6 items passed, 74 s
    PASS  bench        12 of 12 items passed, 88 s
    PASS  placement    4 of 4 items passed, 144 s
    PASS  design       14 of 14 items passed, 159 s
    PASS  crossings    4 of 4 items passed, 189 s
    PASS  coverage     10 of 10 items passed, 244 s
    PASS  equiv        6 of 6 items passed, 267 s
    PASS  grid         7 of 7 items passed, 293 s
    PASS  macros       15 of 15 items passed, 499 s
    PASS  lvs          7 of 7 items passed, 635 s
    PASS  parasitics   3 of 3 items passed, 651 s
    PASS  electrical   13 of 13 items passed, 652 s
    PASS  corners      11 of 11 items passed, 658 s
    PASS  slack        36 of 36 items passed, 660 s
    PASS  routing      6 of 6 items passed, 1398 s
    PASS  power        3 of 3 items passed, 1416 s
    PASS  exceptions   3 of 3 items passed, 1536 s
    PASS  constrained  19 of 19 items passed, 1537 s
    PASS  clocks       10 of 10 items passed, 1538 s
    PASS  sdc          20 of 20 items passed, 1538 s
    PASS  mutants      2 of 2 items passed, 1554 s
    PASS  drc          3 of 3 items passed, 1561 s
    PASS  ir           2 of 2 items passed, 1676 s
    PASS  gatesim      18 of 18 items passed, 1707 s
    OPEN  rtl          5 of 6 items passed, 1947 s
            fail registers: 7 of 25909 registers' next states differ from the RTL:
            u_warp.u_hgroup.g_lane[0].u_lane.sum_q[16], u_warp.u_hgroup.g_lane[1].u_lane.sum_q[16],
            u_warp.u_vgroup.g_lane[0].u_lane.carry_q[23], ... and 2 more
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN gme (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna,
    rebuilt, levels, faults
    check_floorplan: PASS  (utilization 52.5%, 16 chains of 1599 to 1600 flops)
    vt share: 91038 cells, LVT 38711, RVT 52327, SLVT 0 (0.00%, limit 25%)
    equivalence: PASS (equivalent, exit 0) build/layout/final.v
    SCAN PASS: 16 chains return 1664 bits each after their lengths, 3264 cycles
    X check passed: control outputs known for 200 cycles after a 16-cycle reset, two status packets out
    port-skew: PASS at ss ff (build/layout/final.def, bound 30 ps)

Main figures:

=====================================  =================================================
Figure                                 Value
=====================================  =================================================
Setup slack, func, SS / TT / FF        +28.8 / +173.8 / +215.6 ps
Hold slack, both modes, SS / TT / FF   +26.2 / +14.4 / +7.8 ps
Setup slack, shift, SS                 +841.1 ps
Register insertion delay, SS / FF      mean 301.8 / 182.9 ps, skew 31.2 ps
Port registers from the mean arrival   11.0 ps (bound 44.5 ps in sign-off, 30 ps planned)
Clock slew at registers, TT            34.1 ps (bound 60 ps)
Power at TT on the workload            33.1 mW (SRAMs 14.6 mW)
Static IR drop, VDD / VSS              1.19% / 1.30%
Cells                                  78,889 synthesized, 91,038 placed, 25,588 registers
Utilization (own floorplan check)      52.5% on the 228.5 x 228.5 um box
Coverage, lines / branches             100% / 100%
Mutants, all / control                 28 of 30 / 18 of 20
=====================================  =================================================

The rtl check
-------------

Before this run the check was tried alone twice (``--only rtl``, 11 and 10 minutes). In the first
sign-off run (run 007) ten registers failed. Six of them, the detector's candidate parity stores and
``u_lb.addr_q[5..6]`` behind them, have next states that differ from the RTL's from the freely chosen
start states of the proof. With those stores listed under ``[[retimed]]`` the random cycles move what
they feed and the six pass. The same entry for the warp lanes' sum and carry registers failed
outright, because the warp lanes stay idle in the random cycles and nothing behind the entry moved.

The seven registers left are the sum and carry registers of three warp lanes. In each lane, the check
names one RTL register of the partial-sum array by its flat bit index (``part_q[67]`` in hgroup lanes 0
and 1, ``part_q[97]`` in vgroup lane 0) where the netlist keeps ``part_q[4][16]`` and its like, and pairs
it with nothing. Run 007 left out a different register of the same array. The lanes' second adder
tree was moved into a local array, so that no module signal was another name for a ``part_q``
register (commit a002d0c). The synthesized netlist stayed the same, and the check then gave exactly
the result above, so the change was reverted (commit a8d8890). The pairing is taken as a fault of
the check. The row in ``signoff/pending`` starts with ``tool:``, and the equivalence check of the
final netlist against the RTL stands in, run by ``make signoff`` (exit 0 above).

Hand-off views
--------------

The run wrote ``build/views``: ``gme.gds``, ``gme.lef``, ``gme.v``, ``gme.spef``, ``gme_func.sdc``,
``gme_shift.sdc``, ``gme_ss.lib`` and ``gme_ff.lib``, each timing model in a session with one
corner loaded. The sessions reported, from the functional constraints without the input driving
cell::

    gme_ss: worst slack max 24.00   worst slack min 24.09
    gme_ff: worst slack max 231.36  worst slack min -1.11

The FF hold figure is on ``scan_in`` paths with ideal input edges and is stated in
the integration notes. The model writer warned that it leaves out path exceptions with ``-to``, so
the models time ``rst_n`` as a synchronous input. No check was run on the views themselves.

The LEF, read after the run, showed that the abstract writer had put a blockage over the
whole notch on every layer (20 shapes of 137.1 to 228.5 by 148.525 to 228.5 um, and 56 more that
reached into it), which would keep the reference cache out. ``scripts/clip_lef_notch.py`` now cuts the
notch, as the DEF's die area gives it, out of every blockage, and fails if a pin shape lies
there. On this layout (``make views`` in the working tree, same DEF)::

    clip_lef_notch: notch x 137.100 to 228.500, y 148.525 to 228.500: 76 blockage shapes cut into 31, 96503 shapes in all

With the ``clk`` pin moved to (200, 200) in a copy of the LEF, the script stopped with
``clip_lef_notch: FAIL: a pin shape lies in the notch``. OpenROAD reads the clipped LEF as one
block with 96,097 blockage shapes.

Not run: the release bars (``signoff run --release``), since rtl is open.

Repeat at 1c60b96
-----------------

After the LEF fix and the verdict line in ``make signoff``, it was run once more from a clean clone of
commit 1c60b96, from 10:38 to 11:18 (40.0 minutes, with CI running beside it). The netlist and DEF
MD5s, every sign-off figure and the verdict were the same, the LEF came out with the notch cut
(76 blockage shapes into 31), and the run ended with::

    signoff: sign-off and project checks ran, none failed; verdict: SIGNOFF OPEN gme (not signed off):
    28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults
