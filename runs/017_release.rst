Release 1.3
===========

Commit 085b027 was cloned into an empty folder, with ``build`` linked to an empty folder, and ``make
signoff`` was run once on 2026-12-26 from 05:05 to 06:18 (71 minutes on 8 threads). It rebuilt release 1.2 from the RTL to its
GDS and views and signed it off, then applied the ECO's patch, synthesized the patched copy, ran the
ECO on the routed database and signed that off, with every own check of both after its sign-off.

=================================  ==================================================================
Part                               Result
=================================  ==================================================================
Release 1.2 (``gme.toml``)         SIGNOFF PASS, 30 passed (frozen, antenna, levels and faults not
                                   applicable), record 18 of 18; routed DEF MD5 35467e01453c
Release 1.2, own checks            all passed (floorplan, SLVT, equivalence, scan shift, reset X, port
                                   skew, sequencer properties, views with the hand-off check)
ECO (``gme_eco.toml``)             SIGNOFF OPEN, 30 passed (frozen and goals among them, record 18 of
                                   18), open: rtl ('tool:' row); antenna, levels, faults not applicable
ECO, own checks                    all passed but the hand-off check (floorplan and scan chains before
                                   routing and at the end, scan shift, SLVT, equivalence, reset X, port
                                   skew, sequencer properties, cycle comparison, abstract read-back,
                                   model check); hand-off hold at SS 1.95 ps low (open), so ``make
                                   signoff`` ended in FAIL on ``eco-views``
``--release`` of ``gme_eco.toml``  SIGNOFF FAIL, 30 passed (record 18 of 18, rebuilt 5 of 5), failed: rtl,
                                   which a release run cannot leave open; 26 minutes, 06:20 to 06:46
=================================  ==================================================================

The ECO's synthesized netlist (MD5 6fbf96ee70f9) and its routed DEF (MD5 238b91736e18) equal those of
the working tree's run 016_eco and of the clean run of commit f5c996b. That first clean run, from 03:45,
had stopped in ``make eco-views``: the hand-off check looked for the layout by its path among
sign-off's inputs, and the ECO's views read a copy of the DEF under another path. Commit 085b027 makes
the check compare the content; nothing else that the build reads changed.

The ECO's steps took 69 s from the copy of the start database to the GDS (the cones and repair points
included) and the patched copy's synthesis 10 s, against 68 s for release 1.2's layout from its
netlist to the GDS and 10 s for its synthesis in the same run.
