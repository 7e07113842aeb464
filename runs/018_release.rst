Release 1.3.1: the ECO's rtl check and hand-off constraints
============================================================

Release 1.3 (run 017_release) left two items of the ECO open: sign-off's rtl check failed 28 detector
registers, and the hand-off constraints read hold at SS 1.95 ps below sign-off's. This record holds
the runs that looked for the cause of each, the change to the ECO's views, and the closing clean run.
Release 1.2 and the ECO's netlist and layout did not change (DEF MD5 35467e01453c and 238b91736e18).

The rtl check
-------------

On the ECO, the check reads the RTL twice. The first read (written) pairs every register in release
1.2's run. Here something in it stays unproved, and the check reads the RTL a second time with more
optimisation. That read names ``u_detector.u_fast``'s unpacked arrays as flat vectors (``part[8]`` for
``part[0][8]``), so 168 detector registers of the netlist and 169 of the RTL find no partner, and the
28 registers behind them (``dark``, ``score_s3``) are reported different. The check reports only the
second read, so which point of the first read failed is not visible. Each run below varied one input and
ran ``signoff run CONFIG --only rtl`` on a scratch configuration with its own output folder
(``build/rtlx``, not committed); "second read" means that the check fell back to it.

=====  ===============================================  =========================================  ===========  =======================================================
Run    Netlist                                          Sources                                    Second read  Result
=====  ===============================================  =========================================  ===========  =======================================================
a      release 1.2's final netlist                      unpatched, copied to another folder        no           PASS, 7 of 7 items, 197 points on random cycles
a2     release 1.2's final netlist                      unpatched, in ``build/eco/src`` with the   no           PASS, 7 of 7 items, 197 points on random cycles
                                                        ECO's ``design.json``, in a scratch clone
b      release 1.2's final netlist                      patched                                    yes          FAIL: 13 fitter and 28 detector registers; bank bits and
                                                                                                                detector arrays unpaired
c1     the ECO's final netlist                          package alone patched                      yes          FAIL: 13 fitter, 28 detector; new bank registers unpaired
c2     the ECO's final netlist                          front end alone patched                    yes          the same as c1
c3     the ECO's final netlist                          package and fitter patched                 yes          the same as c1
c4     the ECO's final netlist                          package and front end patched              yes          the same as c1 (the bank bits, unread, are optimised away)
d      the ECO's final netlist                          patched, copied to another folder          yes          FAIL: the 28 detector registers, as in run 017_release
dp     as d, with ``patience = 4``                      patched                                    yes          the same as d
dv     as d, with ``-v``                                patched                                    yes          the same as d; the passed items add nothing
e      a layout of the patched synthesis, by the flow   patched                                    no           PASS, 7 of 7 items, 197 points on random cycles
v1     an ECO without the 22 isolation buffers          patched                                    yes          the same as d
v2     an ECO that brings the changed registers'        patched                                    yes          the same as d
       whole cones in (319 cells, no repair points)
=====  ===============================================  =========================================  ===========  =======================================================

The fitter's change reads a field that only the patched package declares, so c3 takes both files.
In b and c1 to c4 the fitter's differing registers are ``inliers`` (9), ``state[2]``, ``state[3]`` and
``status`` (2); ``state[0]`` and ``state[1]``, whose logic the ECO also redrives, keep their function.

What the runs show:

* The location of the copy is not the trigger (a, a2): release 1.2's netlist passes against the
  unpatched sources wherever they lie.
* The patched sources are not the trigger (e): a netlist synthesized from them and laid out by the
  flow passes against them, with the same register and struct names, the same declaration of the
  bank bits and the same 197 points on random cycles as release 1.2.
* Any register that the first read can't match sends the check to the second read (b, c1 to c4,
  where the differences are real), and the second read always loses the detector's arrays.
* The trigger lies in the netlist that the ECO builds: the cones stitched at proved nets (d), the
  same without the isolation buffers (v1), and the changed registers' whole cones (v2) all fall back.
  A longer time budget changes nothing (dp). The three variants share the 12 bank registers that the
  ECO adds to release 1.2's netlist and the logic that it takes away.
* The ECO's netlist is equal to the RTL by every proof that reaches it: sign-off's equiv proves it
  equal to the resynthesized netlist (24,152 of 24,152 registers), run e shows that netlist's layout
  passing the rtl check against the same sources, and ``make eco-eqcheck`` proves the ECO's netlist
  equal to the patched RTL.

No input that the project gives, other than the ECO's netlist itself, brings the fallback about, and
the check does not say which point of its first read fails on that netlist. The detector's source
stays as it is, and its registers are not listed as retimed, since synthesis did not move them. The
'tool:' row in ``signoff/pending`` stays, rewritten with these runs, and ``make eco-eqcheck`` stands
in. Variants v1 and v2 are no candidates for the release in any case: their repair ended at -32.5
and -28.4 ps of setup in the router's extraction.

Hand-off constraints
--------------------

The ECO's constraints were written in a session with SS and FF loaded. Its pick,
``u_corr.wdata_q[6]``, lies 0.018 ps from the mean latency at both corners, but arrives 1.94 ps
earlier on the early edge at SS than ``u_detector.u_fast.dark[13]``, which sign-off picks at SS alone.
Registers of equal mean latency differ in early and late latency: of the 171 within 0.05 ps of the SS
mean, the spread between the two edges runs from 41.9 to 47.2 ps. Timed one corner at a time with the
flow's parasitics, the registers' latencies equal those of the two-corner session, so the session's
pick was right by its own measure; it measured the wrong thing. The pick moved from release 1.2's
``u_warp.u_out.carry_word[55]`` because the 12 new bank registers raised the SS mean by 0.006 ps and
delayed the 44 registers on their clock leaves by 0.5 to 3.4 ps, and the re-extracted layout moved the
rest by 0.006 ps at the median. The LVT twins and the isolation buffers lie on data paths.

``make eco-reference`` (``flow/eco_reference.tcl``, ``scripts/eco_reference.py``) now times the ECO's
layout once for each corner, and names in the ECO's constraints the register nearest sign-off's SS and
FF picks in all four latencies (``eco/signoff_references.txt``, read from the effective constraints of
sign-off's functional timing in runs 016_eco and 017_release):

=========  ===============================================  ========  =======  ========  =======
Role       Clock pin                                        SS early  SS late  FF early  FF late
=========  ===============================================  ========  =======  ========  =======
target SS  ``u_detector.u_fast.dark[13]``                   275.48    317.97   166.13    190.32
target FF  ``u_warp.u_seq.row_x_low[7]``                    275.09    320.42   165.61    191.21
chosen     ``u_detector.u_mean.product_carry[19]``          275.42    318.01   166.27    190.56
1.3        ``u_corr.wdata_q[6]``                            273.54    319.75   165.24    191.60
=========  ===============================================  ========  =======  ========  =======

The script was seen to fail on a target that is no register, on a tolerance of 0.5 ps (the best
register lies 0.66 ps off) and on constraints without a reference pin. In the working tree, ``make
eco-views`` then passed the hand-off check: 8 of 8 figures within 0.62 ps (hold at SS -0.07 ps, setup
at FF +0.62 ps), against sign-off's report of the same DEF. The LEF and the timing models came out
byte for byte as before; only the two constraint files in ``views/eco`` changed.

Where the change went
---------------------

``make doc/eco_layout.png`` (``flow/eco_picture.py``) draws the ECO's layout and marks the cells that
differ from release 1.2's DEF. It counts 134 added cells (12 registers), 21 removed, 19 resized and 0
moved, sign-off's frozen figures, and 324 nets whose wires differ, its own count beside sign-off's 345
rerouted nets. It was seen to fail with the same DEF as start and ECO, a missing DEF, missing SRAM
LEFs, a DEF without SRAMs and an unplaced cell.

Closing run
-----------

Commit f297fe8 was cloned into an empty folder, with ``build`` linked to an empty folder, and ``make
signoff ECO_SIGNOFF_FLAGS=--record`` was run once on 2026-12-26 from 09:35 to 10:47 (71 minutes on 8
threads). It rebuilt release 1.2 from the RTL to its GDS and views and signed it off, then built the
ECO and its views and signed that off, with every own check of both after its sign-off.

=================================  ==================================================================
Part                               Result
=================================  ==================================================================
Release 1.2 (``gme.toml``)         SIGNOFF PASS, 30 passed (frozen, antenna, levels and faults not
                                   applicable), record 18 of 18; routed DEF MD5 35467e01453c
Release 1.2, own checks            all passed, the hand-off check at 0.87 ps as before
ECO (``gme_eco.toml``)             SIGNOFF OPEN, 29 passed (frozen 11 of 11, goals 8 of 8, rebuilt 5
                                   of 5), open: rtl ('tool:' row); antenna, levels, faults not
                                   applicable; record wrote its 16 figures, equal to those committed
ECO, own checks                    all passed: floorplan and scan chains before routing and at the end,
                                   scan shift, SLVT, equivalence, reset X, port skew, sequencer
                                   properties, cycle comparison, port budget reference, abstract
                                   read-back, model check, hand-off check (8 of 8 within 0.62 ps)
``make signoff``                   ended with no failure: "sign-off and project checks ran, none failed"
``--release`` of ``gme_eco.toml``  SIGNOFF FAIL, 30 passed (record 18 of 18, rebuilt 5 of 5, frozen 11 of
                                   11), failed: rtl alone, which a release run cannot leave open; 26
                                   minutes, 10:49 to 11:16
=================================  ==================================================================

The ECO's synthesized netlist (MD5 6fbf96ee70f9) and routed DEF (MD5 238b91736e18) equal those of
runs 016_eco and 017_release, and the ECO's views built in the run equal those committed in
``views/eco``. Lines of the ECO's hand-off check in this run:

.. code-block:: text

   func   SS      hold   21.83     21.91     -0.07       u_frontend.u_skid.spare_data[0]$_DFFE_PP_/D
   func   FF      setup  172.59    171.97    +0.62       u_output.not_full_q$_DFF_P_/D
   handoff-check: PASS: 8 of 8 figures within 1.0 ps
   eco-signoff: sign-off and ECO checks ran, none failed; verdict: SIGNOFF OPEN gme-eco (not signed
   off): 29 passed; open: rtl; not applicable: antenna, levels, faults, record

CI (``.ci/run``) passed 11 of 11 steps on commit f297fe8 in 9 minutes from a clean clone with an
empty HOME, beside this run.
