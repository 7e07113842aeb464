Source changes on the frozen design
===================================

The frozen design's sources (release 1.2's) stay as they are. Each later function is a patch in this
folder, applied to a copy of them: ``min_inliers.patch`` gives release 1.3 (and so releases 1.3.1 and
1.4), and ``bank_release.patch``, applied on top of release 1.3's copy, gives release 1.5 and release
2.0 (Bank-hold mends, below).

Minimum-inlier ECO
==================

Release 1.3 makes the fitter's fixed minimum of three inliers a configuration field, as a functional
ECO on the routed database of release 1.2. This folder holds the change and its notes:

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

Bank-hold mends (releases 1.5 and 2.0)
======================================

``bank_release.patch`` changes when a configuration bank stops holding its tag, in the front end, the
reference model, the interface notes and the decisions, and adds the bench run ``bank_hold``. ``make
r15-src`` copies release 1.3's patched copy (``build/eco/src``) to ``build/r15/src``, applies the patch
there and writes ``build/r15/design.json``; the bench copy reads its cases from
``build/r15/src/tests/cases``. Release 1.5 and release 2.0 both read this copy. The patch is a plain ``git diff`` of a working copy of release 1.3's
sources with the change.

The rules
---------

* A ``CONFIG`` for a bank that holds another tag waits for the bank as before. If that tag has a luma
  frame in progress, the waiting ``CONFIG`` aborts it: under the host rules no later packet of the tag
  can come, so the frame could never be completed, and before the change its bank was never freed and
  the input stalled until reset. The abort is the one that a dropped row gives (MODEL status 3, entry 0
  without a model), taken from the waiting state once the luma path and the load stream are empty.
* A ``CONFIG`` that waited is checked once the bank is free: the field check (code 2) now runs whether
  or not the bank was free at the check, so the order "the hold, code 5, code 2" holds for it too.
* At a tag's ``FRAME_END`` its bank stops holding the tag for its ``MODEL``, ``SOURCE``, ``WINDOW`` and
  ``FRAME_END`` packets, which are code 2 from then on, as they already were once the luma had ended,
  and for its rows and every ``CONFIG`` when the tag's luma frame in progress ends or aborts (interface
  notes, FRAME_END). So every pass and ``FRAME_END`` of a tag reaches the warp evaluator ahead
  of the ``FRAME_END`` whose completion frees the bank, and no pass, gain or configuration read of one
  tag meets the bank's next tag. Before the change such packets were taken, their passes could still be
  queued when a new ``CONFIG`` took the bank (their later blocks and the GAIN then used the new tag's
  ``w_dist``, frame size and ``model_cost``), and their sums passed into the next tag's GAIN.

The RTL change is in ``gme_frontend``: a second hold term for the header-only and superblock packets
(``holds_open``: bank valid, its ``FRAME_END`` not yet accepted, the tag equal), the field check of a
``CONFIG`` without the ``bank_free`` term, the waiting ``CONFIG``'s abort (``cfg_abort``, into
``abort_now``), and the wait of a held ``CONFIG`` that fails the field check. Synthesis of the patched
copy gives 75,110 cells in sign-off's count, against 75,193 for release 1.3.

The run and its checks
----------------------

``bank_hold`` (seven segments, each from reset, the input offered in every cycle and the output ready
held high; the generator checks each segment's outputs with the model):

==========  ===============================================================================
Segment     Input and outcome
==========  ===============================================================================
0           CONFIG 60 (64 x 8), rows 0 to 6, row 7 with its type corrupted (code 1),
            FRAME_END 60, CONFIG 61, CONFIG 62, the rows of 61, FRAME_END 61 and 62: MODEL 60
            status 3, then frame 61 and the GAINs of 60, 61 and 62
1           the same with row 7 never sent, and frame 62's rows after frame 61's
2           CONFIG 62 with hyps 0 waits for bank 0, aborts frame 60 and is then code 2, as
            are a row of 62 and a CONFIG 62 with ratio 17; a good CONFIG 62 is taken
3           a CONFIG with a bad width waits for a bank whose frame has ended, then code 2
4           a WINDOW after FRAME_END 10 is code 2, and tag 12 in the same bank gives GAIN 0, 0
5           a WINDOW and a second FRAME_END of tag 40 after its FRAME_END are code 2, and
            CONFIG 42 (480 x 270, another ``w_dist`` and cost) gives only its own cost
6           a MODEL and a SOURCE of tag 20 after its FRAME_END are code 2, and a pass of tag 22
            in the same bank finds no host model (PASS reason 1)
==========  ===============================================================================

Segments 0, 4 and 5 are the failing sequences of the review case, as far as they go under the new
rule. Scratch variants of the front end were run once through the bench on this run (run 023_r15):

==================================================  =========================================
Front end                                           Result
==================================================  =========================================
release 1.3's                                       fails: the input stalls in segment 0
with only the ``FRAME_END`` mend                    fails: the input stalls in segment 0
with only the wait's mends                          fails: extra BLOCK packets in segment 4
with the abort but the old field check              fails: CONFIG 62 with hyps 0 is taken
                                                    in segment 2
release 1.5's                                       passes
==================================================  =========================================

On release 2.0's configuration, ``make lc-bank-hold-try`` (in CI) runs ``bank_hold`` alone on release
1.3's RTL with release 1.5's bench and cases, and sees it stall in segment 0 (run 024_lc).

The model's own tests gain three cases (``BankHoldTest``), each seen to fail on release 1.3's model.
Every earlier run's input and expected files are unchanged by the new model, and all twelve runs pass
on release 1.5's RTL.
