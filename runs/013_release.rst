Release 1.1
===========

Commit e7218bc was cloned into an empty folder, with ``build`` linked to an empty folder, and ``make
signoff`` was run once on 2026-12-25 from 18:27 to 19:02 (35.0 minutes on 8 threads). It gave
SIGNOFF PASS, and the project's own checks and the views passed after it, the hand-off constraints
among them. ``signoff run signoff/gme.toml --release`` was then run on the same tree and gave
SIGNOFF PASS as well (30 passed, the same four not applicable, 28.9 minutes), with the release bars
and the record compared. The figures were recorded beforehand by ``make signoff
SIGNOFF_FLAGS=--record`` in the working tree at 5f1e553 (SIGNOFF PASS, 29 passed, the record not
compared while it is written); the commit after it adds the record and documents only. The
synthesized netlist (MD5 aec7a7f1a2f0), the routed DEF (MD5 7201158f44dd) and the released views of
the clean run equal those of the recording run.

Release 1.0 against 1.1
-----------------------

=====================================  ======================  ======================
Figure                                 1.0 (run 011_release)   1.1 (this run)
=====================================  ======================  ======================
Synthesized cells                      79,160                  74,959
Registers                              25,588                  24,140
Placed cells (sign-off)                90,216                  81,696
Standard-cell area, sign-off           15,937 um2              14,911 um2
Cells and taps, floorplan check        16,085 um2              15,054 um2
The same on the 1.0 outline            16,085 um2              15,057 um2 (-6.4%)
Die                                    228.5 um box,           222.75 um box,
                                       52,212 um2              49,618 um2
Utilization, floorplan check           52.3%                   52.7%
Power at TT, workload                  33.00 mW                31.45 mW
Leakage at TT                          0.098 mW                0.088 mW
Clock tree and gates at TT             5.88 mW                 5.49 mW
Registers at TT                        9.36 mW                 8.51 mW
Setup slack, SS, func                  +40.2 ps                +30.7 ps
Setup slack, SS, shift                 +829.7 ps               +838.7 ps
Hold slack, SS / TT / FF               +26.5 / +15.1 / +8.1    +26.7 / +15.6 / +8.4
Static IR drop at TT                   1.37% (9.6 mV)          1.26% (8.8 mV)
Port clock skew                        8.8 ps                  16.6 ps
Cycles a block, workload / back-press  65.7 / 65.7             65.7 / 65.7
Cycles a block, one model              67.5                    67.5
Wire length                            604,834 um              567,823 um
=====================================  ======================  ======================

The cells that layout adds (``make layout-cells``; 1.1 on its own outline):

=====================  ==================  ==================
Kind                   1.0 cells, um2      1.1 cells, um2
=====================  ==================  ==================
Registers              25,588, 9,331.2     24,140, 8,809.4
Logic                  52,899, 5,657.2     50,210, 5,398.1
Timing repair          7,625, 602.9        1,564, 134.5
Design-rule repair     20, 1.6             1,584, 185.6
Hold buffers           2,934, 176.4        2,980, 178.2
Clock tree             797, 144.8          778, 176.4
Taps and end caps      5,081, 148.2        4,906, 143.1
Port buffers           353, 22.6           362, 25.1
=====================  ==================  ==================

Timing repair and design-rule repair together fell from 604 to 320 um2 (the buffering of the
high-fanout nets and of the ``scan_en`` tree now counts as design-rule repair, since repair_design
does it after a plain global placement). Hold buffers and the tree stayed about where they were.

Views
-----

``make views`` in the clean run: the abstract's read-back passed, the models agreed with the block
within 1 ps at SS and FF (15 of 15 rows each), and the hand-off constraints agreed with sign-off on
all eight figures within 0.14 ps (integration notes, Hand-off constraints). The committed LEF and
models equal the clean build (``rebuilt``).

Project checks of the clean run
-------------------------------

After the sign-off run, ``make signoff`` ran the floorplan check (52.7%, 16 chains of 1,508 or 1,509
flops, 24,139 scan flops), the SLVT share (0%), the equivalence of the final netlist against the RTL,
the scan flush through all 16 chains, the four-state reset simulation, the port clock skew, the
warp sequencer's properties and the views with their three checks; none failed. CI (``.ci/run``) on a
clean clone of e7218bc with an empty HOME passed all nine steps in about 8.5 minutes, beside this run.
