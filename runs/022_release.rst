Release 1.4: closing run
========================

Commit cb2a453 was cloned into an empty folder, with ``build`` an empty folder, and ``make signoff``
was run once on 2026-12-26 and 27 from 22:44 to 01:22 (158 minutes on 8 threads, beside CI for the
first 15 minutes). It rebuilt release 1.2 from the RTL to its GDS and views and signed it off, then
built release 1.3's ECO and its views and signed that off, then the derivative ``gme_lc`` with its
renamed views, then release 1.4, each with every own check after its sign-off. No figure was recorded
in this run: each configuration's record check held its figures to the rows committed in
``runs/signoff.csv``.

==================================  =================================================================
Part                                Result
==================================  =================================================================
Release 1.2 (``gme.toml``)          SIGNOFF PASS, 30 passed (frozen, antenna, levels and faults not
                                    applicable); routed DEF MD5 35467e01453c
Release 1.2, own checks             all passed, the hand-off check 8 of 8 within 1.0 ps
Release 1.3.1 (``gme_eco.toml``)    SIGNOFF OPEN, 30 passed, open: rtl ('tool:' row); routed DEF MD5
                                    238b91736e18
Release 1.3.1, own checks           all passed (``eco-signoff``: "sign-off and ECO checks ran, none
                                    failed")
Release 2.0 (``gme_lc.toml``)       SIGNOFF PASS, 30 passed; routed DEF MD5 93bebac89614
Release 2.0, own checks             all passed, regions, hand-off check, rename check and read-back
                                    among them
Release 1.4 (``gme_14.toml``)       SIGNOFF PASS, 31 passed: frozen 8 of 8, rtl 7 of 7, rebuilt 5 of
                                    5, record 18 of 18; routed DEF MD5 bbc9b5c649fa, the same as run
                                    021_r14; synthesis taken from the derivative's ("the inputs equal
                                    those of build/lc/synth, whose results are taken")
Release 1.4, own checks             all passed: start DEF MD5, floorplan at the end (52.74% in the band),
                                    SLVT 0%, equivalence, scan shift of 16 chains, reset X, port skew,
                                    sequencer properties, abstract read-back, model check (15 of 15
                                    rows at SS and FF), hand-off check 8 of 8 within 0.65 ps, abstract
                                    and models against release 1.2's, insertion delay (-8.0 ps at SS,
                                    +1.2 ps at FF) and its try against release 1.1's figures
``make signoff``                    ended with rc 0: "sign-off and project checks ran, none failed"
==================================  =================================================================

.. code-block:: text

   SIGNOFF PASS gme: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF OPEN gme-eco (not signed off): 30 passed; open: rtl; not applicable: antenna, levels, faults
   SIGNOFF PASS gme-lc: 30 passed; not applicable: frozen, antenna, levels, faults
   start-check: build/layout/final.def has MD5 35467e01453c, release 1.2's signed-off layout
   PASS  frozen       8 of 8 items passed, 251 s
   PASS  rtl          7 of 7 items passed, 1978 s
   SIGNOFF PASS gme-14: 31 passed; not applicable: antenna, levels, faults
   handoff-check: PASS: 8 of 8 figures within 1.0 ps
   abstract-check: PASS
   insertion-check: PASS

CI (``.ci/run``) passed 24 of 24 steps on commit cb2a453 in 14 minutes from a clean clone with an
empty HOME, beside this run: release 1.4's placement, floorplan check, utilization try, early
sign-off and abstract-check try ran beside the derivative's (4 to 5 minutes for each group).
