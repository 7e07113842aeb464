Release 1.2
===========

Commit 0aabb31 was cloned into an empty folder, with ``build`` linked to an empty folder, and ``make
signoff`` was run once on 2026-12-25 from 22:55 to 23:31 (36.4 minutes on 8
threads). It gave SIGNOFF PASS (30 passed; frozen, antenna, levels and faults not applicable, the
record compared: 18 of 18 figures), and the project's own checks and the views passed after it, the
hand-off constraints among them. ``signoff run signoff/gme.toml --release`` was then run on the same
tree and gave SIGNOFF PASS as well (30 passed, the same four not applicable, 31.4 minutes, from 23:33
to 00:05), with the release bars and the record compared. The figures had been recorded beforehand by ``make signoff
SIGNOFF_FLAGS=--record`` in the working tree at d225b1d (SIGNOFF PASS, 29 passed, the record not
compared while it is written); commit bdf770e adds the record, the plan and run 014_grade_833, and
0aabb31 the rule below.
The synthesized netlist (MD5 1cd49d53983d), the routed DEF (MD5 35467e01453c) and the released
views of the clean run equal those of the recording run and the committed ones (MD5 of each file
compared).

A first clean run, of commit bdf770e, stopped after 2.7 minutes, before the sign-off: the released
constraints waited for the hand-off check, which needs sign-off's report of the layout, while the
sign-off reads the released views. The working tree had hidden this, since it still held a report
from an earlier run. Commit 0aabb31 copies the constraints as written and leaves their check to
``make views`` after the sign-off, as for the other views; nothing else changed.

Release 1.1 against 1.2
-----------------------

=====================================  ======================  ======================
Figure                                 1.1 (run 013_release)   1.2 (this run)
=====================================  ======================  ======================
Functional clock period                889 ps (1.125 GHz)      833 ps (1.2 GHz)
Setup slack, SS / TT / FF, func        +30.7 / +173.2 /        +21.0 / +133.1 /
                                       +214.9 ps               +171.4 ps
Setup slack, SS, shift                 +838.7 ps               +778.0 ps
Hold slack, SS / TT / FF               +26.7 / +15.6 / +8.4    +20.5 / +15.4 / +8.5
SLVT share                             0%                      0%
Synthesized cells                      74,959                  75,281
Registers                              24,140                  24,140
Placed cells (sign-off)                81,696                  81,364
Standard-cell area, sign-off           14,911 um2              14,934 um2
Cells and taps, floorplan check        15,054 um2              15,077 um2
Die                                    222.75 um box,          the same
                                       49,618 um2
Utilization, floorplan check           52.7%                   52.8%
Power at TT, workload                  31.45 mW at 889 ps      32.96 mW at 833 ps,
                                                               31.80 mW at 889 ps
Leakage at TT                          0.088 mW                0.092 mW
Clock tree and gates at TT             5.49 mW                 6.17 mW
Static IR drop at TT                   1.26% (8.8 mV)          1.37% (9.6 mV)
Mean register insertion, SS / FF       272.5 / 167.3 ps        296.7 / 178.4 ps
Port clock skew                        16.6 ps                 16.5 ps
Cycles a block, workload / back-press  65.7 / 65.7             65.7 / 65.7
Cycles a block, one model              67.5                    67.5
Frame rate at 2160p, two models        65.9 frames a second    70.3 frames a second
Wire length                            567,823 um              570,466 um
=====================================  ======================  ======================

The power at 889 ps of the 1.2 layout is from ``make power-889`` in run 014_grade_833 (sign-off's
power check alone). The cells that layout adds (``make layout-cells``):

=====================  ==================  ==================
Kind                   1.1 cells, um2      1.2 cells, um2
=====================  ==================  ==================
Registers              24,140, 8,809.4     24,140, 8,818.3
Logic                  50,210, 5,398.1     50,932, 5,476.4
Timing repair          1,564, 134.5        1,183, 97.3
Design-rule repair     1,584, 185.6        1,555, 183.5
Hold buffers           2,980, 178.2        2,147, 129.6
Clock tree             778, 176.4          968, 199.2
Taps and end caps      4,906, 143.1        4,906, 143.1
Port buffers           362, 25.1           361, 26.3
=====================  ==================  ==================

Synthesis at 833 ps gives 722 more logic cells (78 um2); layout adds fewer repair and hold buffers
than at 889 ps and a larger tree (190 cells more). The SLVT swap found no failing path at any stage.
