Release 2.0: closing run
========================

Commit 9a0aa48 was cloned into an empty folder, with ``build`` an empty folder, and ``make signoff``
was run once on 2026-12-26 from 15:26 to 17:35 (129 minutes on 8 threads, beside the work tree's
``--release`` run of the derivative and CI for part of the time). It rebuilt release 1.2 from the RTL to
its GDS and views and signed it off, then built release 1.3's ECO and its views and signed that off,
then synthesized, laid out and signed off the derivative ``gme_lc`` and built its renamed views, with
every own check of each after its sign-off. No figure was recorded in this run: each configuration's
record check held its figures to the rows committed in ``runs/signoff.csv``.

==================================  =================================================================
Part                                Result
==================================  =================================================================
Release 1.2 (``gme.toml``)          SIGNOFF PASS, 30 passed (frozen, antenna, levels and faults not
                                    applicable), record 18 of 18; routed DEF MD5 35467e01453c
Release 1.2, own checks             all passed, the hand-off check 8 of 8 within 1.0 ps
Release 1.3.1 (``gme_eco.toml``)    SIGNOFF OPEN, 30 passed (frozen, goals, rebuilt, record 18 of 18),
                                    open: rtl ('tool:' row); routed DEF MD5 238b91736e18
Release 1.3.1, own checks           all passed (``eco-signoff``: "sign-off and ECO checks ran, none
                                    failed")
Release 2.0 (``gme_lc.toml``)       SIGNOFF PASS, 30 passed, rtl 7 of 7 items (194 of 76,040 points
                                    on random cycles), rebuilt 5 of 5, record 18 of 18; routed DEF MD5
                                    93bebac89614, the same as run 019_lc
Release 2.0, own checks             all passed: floorplan at the end (52.6%, 21 VDD and 12 VSS feed
                                    points, regions within 70%), SLVT 0%, equivalence, scan shift of
                                    16 chains, reset X, port skew, sequencer properties, abstract
                                    read-back, model check, hand-off check 8 of 8 within 0.25 ps,
                                    rename check of 8 views and read-back under ``gme_lc``
``make signoff``                    ended with rc 0: "sign-off and project checks ran, none failed"
==================================  =================================================================

.. code-block:: text

   SIGNOFF PASS gme: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF OPEN gme-eco (not signed off): 30 passed; open: rtl; not applicable: antenna, levels, faults
   SIGNOFF PASS gme-lc: 30 passed; not applicable: frozen, antenna, levels, faults
   region_table: PASS (regions within 70% full, planned units at least 50% in their region)
   handoff-check: PASS: 8 of 8 figures within 1.0 ps
   PASS  gds  build/lc/release/gme_lc.gds names gme_lc and differs from build/lc/views/gme.gds by the name alone
   PASS  netlist: top gme_lc linked, 85999 instances, 361 ports

The derivative's views built in the run equal those committed in ``views/lc`` (sign-off's rebuilt,
5 of 5). In the work tree, ``signoff run signoff/gme_lc.toml --release`` on the same commit's content
gave SIGNOFF PASS, 30 passed, record 18 of 18 (run 019_lc).

CI (``.ci/run``) passed 16 of 16 steps on commit 9a0aa48 in 16 minutes from a clean clone with an
empty HOME, beside this run.
