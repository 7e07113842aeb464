Minimum-inlier ECO
==================

Release 1.3 makes the fitter's fixed minimum of three inliers a configuration field, as a functional
ECO on the routed database of release 1.2. The frozen design's sources stay as they are. This folder
holds the change and its notes:

==========================  ==========================================================================
File                        Contents
==========================  ==========================================================================
``min_inliers.patch``       the change to the RTL, the model, the case generator and its cases, the
                            bench copy, ``design.json`` and ``doc/interface.rst``
``changed_registers.txt``   the registers whose next state the patch changes, and its new registers
``trace/``                  the output trace and the comparison of release 1.2's RTL with the patched
                            RTL (``make eco-compare``)
``signoff_references.txt``  the registers from which sign-off counts the port budgets at SS and at FF
                            on the ECO's layout, which ``make eco-reference`` matches in the hand-off
                            constraints
==========================  ==========================================================================

The field
---------

``min_inliers`` (CONFIG bits 127:122) is the fewest inliers with which the fitter accepts its best
hypothesis. Values 0 to 3 mean 3, the behaviour of release 1.2, and 4 to 63 apply as written. Every value
is legal. MODEL status 2 becomes "no hypothesis with max(3, min_inliers) inliers" and reports the best
hypothesis's inlier count. Three correspondences stay the minimum for a solve, a hypothesis and a refit.
Release 1.2 ignored bits 127:122, and its own cases filled them at random, so a host that wants 1.2's
behaviour must now write 0 to 3 there.

How the patch is applied
------------------------

``make eco-src`` copies ``design.json``, ``rtl/``, ``model/``, ``tb/``, ``tests/`` and
``doc/interface.rst`` to ``build/eco/src`` and applies the patch there with ``patch -p1``.
``scripts/eco_design.py`` then writes ``build/eco/design.json``, in which every source is named from the
project's root, since sign-off runs the bench from there. The bench copy reads its cases from
``build/eco/src/tests/cases`` for the same reason. The patch is a plain ``git diff`` of a working copy
with the change, limited to the paths above.

The RTL change is the smallest that carries the field:

* ``cfg_t`` gains ``min_inliers`` above ``valid``.
* The front end writes beat bits 127:122 into bits 153:148 of each configuration bank, so every existing
  bank register keeps its name and index.
* The fitter clamps the field to at least three and compares the best count with it in ``S_POST``.

Synthesis of the patched copy gives 75,199 cells and 24,152 registers against 75,287 and 24,140 for
release 1.2 (12 new bank registers, the same 1,067 clock gates). The cell count falls by 88 because the
whole netlist is mapped again; the layout takes only the cones below.

Cases and their checks
----------------------

The generator writes the field into every CONFIG. Existing runs get 0 to 3, taken from junk bits that
they already drew, so all their expected outputs are unchanged and the header bits that stay unused
still carry junk. The new run ``min_inliers`` (29 frames of moving dots, one tag each, so both banks are
used) sits on the acceptance boundary, and the generator confirms each frame's best count with the model:

==============  ==========  ===========  ==========================
Tags            Best count  min_inliers  Status and reported count
==============  ==========  ===========  ==========================
2, 3            31          31           0, 31
1, 4            31          32           2, 31
5               31          4            0, 31
6, 9            32          32           0, 32
7, 8            32          33           2, 32
10              32          63           2, 32
12, 13          62          62           0, 62
11, 14          62          63           2, 62
15              62          0            0, 62
16, 17          63          63           0, 63
18, 21          3           3            0, 3
19, 20          3           4            2, 3
23 to 28        2           0 to 3       2, 2
==============  ==========  ===========  ==========================

Tag 0 (no previous frame) and tag 22 (one correspondence) give status 1. Each bit of the field is seen
both ways. A bit stuck at 1 fails an accepted frame whose field has it at 0 (32 accepted on a count of
32 covers bits 0 to 4, and 31 on 31 covers bit 5). A bit stuck at 0 fails a rejected frame whose field has
it at 1 (63 rejected on a count of 62 covers all six). The generator also checks that each of 15 wrong
rules changes at least one frame's result.

Scratch variants of the patched RTL were run once through sign-off's bench, and every one failed the
``min_inliers`` run:

===================================================  =============================
Variant                                              First failing frame
===================================================  =============================
accept only above the minimum (``<=`` compare)       tag 2, status 2 for 0
reject at the minimum less one                       tag 1, status 0 for 2
bit 0 stuck at 0 / bits 1 to 4 / bit 5               tags 7 / 11 / 1
bits 0 to 4 stuck at 1 / bit 5                       tag 6 / tag 2
values 1 and 2 passed without the clamp              tag 23, status 0 for 2
===================================================  =============================

``make eco-compare`` runs the checkout's own RTL (release 1.2's) and the patched RTL in the simulator on
the patched bench and cases, with ``trace/gme_trace.sv`` bound into the block to print every output at
every clock edge, and compares the traces. All ten runs of release 1.2 match cycle for cycle (56,511
cycles of workload, for example). The ``min_inliers`` run must differ, since release 1.2 ignores the
field, so the comparison is seen to fail on every use, and the script also checks that it finds one bit
changed in a copy of a trace. On the patched copy, sign-off's bench passes all 11 runs, coverage is 100%
of lines and branches, and the mutant draw gives 28 of 30 and 18 of 20, with the same survivors as
release 1.2 (19, 28, 95 and 108). Throughput stays at 65.7 cycles a block.

The layout step
---------------

``make eco`` brings the change into release 1.2's routed database after checking the MD5 of its DEF
(35467e01453c), and ``make eco-signoff`` signs the result off with ``signoff/gme_eco.toml``. The plan
(Functional ECO of release 1.3) describes the steps, and run 016_eco records the trials and figures.
