Release 2.0: the large-cache derivative gme_lc
==============================================

The derivative ``gme_lc`` is release 1.3's function laid out anew on the larger notch (0.50 W x
0.45 H) at 833 ps (plan, Derivative of release 2.0). This record holds the scratch run that decided
how the cell is named, the sizing tries, the derivative's sign-off runs and own checks, and the rtl
check's runs on layouts of the same netlist. Every layout here is the flow's (``make lc-layout``,
8 threads, about 70 s from the netlist to the GDS) from the same netlist, ``build/lc/synth/gme.v``
(75,193 cells), which is byte for byte the ECO's ``build/eco/synth/gme.v``. The flow scripts that
the three designs share were split so that each design's plan lives in its own file; release 1.2's
routed DEF still comes out with MD5 35467e01453c.

Cell name: rename at synthesis or at export
-------------------------------------------

A scratch configuration (``build/lc_name_try``, not committed) signed off release 1.2's netlist,
DEF and GDS with the top renamed to ``gme_lc`` (module, ``DESIGN`` line, top structure) against
release 1.2's ``design.json``, with ``--only rtl,equiv,gatesim``:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 6 s
           error run: openroad exited with 1: Error: the layout is of gme_lc, and the design's top is gme
   ERROR equiv        0 of 1 items passed, 7 s
           error run: yosys exited with 1: ERROR: Module `gme' not found!
   ERROR gatesim      0 of 2 items passed, 7 s
           error final/build: openroad exited with 1: Error: the layout is of gme_lc, and the design's top is gme

Sign-off takes the top from ``design.json``, whose top is the RTL's ``gme``, so a netlist named
otherwise can't be signed off. The derivative is therefore laid out and signed off as ``gme``, and
its views are renamed at export (``make lc-renamed-views``), with an own check that each renamed view
differs from the flow's by the name alone.

Sizing
------

Each try is the whole flow to GDS at one S (``make lc-layout LC_SIDE=S LAYOUT_DIR=...``);
utilization is the floorplan check's (routed standard cells with taps and ties over the L less
macros, 2 um halos and the notch), setup the flow's own figure at SS after detailed routing. All
routed with 0 violations.

=====  ===========  ==========  ===========  =============  =====================================
S      Cells, taps  Free area   Utilization  Setup (flow)   Result
(um)   (um2)        (um2)
=====  ===========  ==========  ===========  =============  =====================================
234.5  15,108       28,496      53.02%       +20.8 ps       over the check's bound of 53.0%
234.9  15,017       28,659      52.40%       +7.1 ps        under 52.5%
234.7  15,041       28,577      52.63%       +32.3 ps       kept
234.6  14,972       28,526      52.49%       +17.0 ps       under 52.5%
=====  ===========  ==========  ===========  =============  =====================================

Repair moves the cell area by up to 140 um2 from one box to the next, so the band of 0.5 point
holds at 234.7 alone of the four. The 234.7 um layout in ``build/lc/layout`` is byte for byte the
try's (DEF MD5 93bebac89614).

First sign-off (234.5 um)
-------------------------

Before the sizing, the whole sign-off ran on the first cut (``signoff run signoff/gme_lc.toml --out
build/signoff_lc_try1``): 27 passed, among them slack (setup +30.2 ps at SS in func, hold +6.1 ps at
FF), ir (2.44% on VSS, 1.20% on VDD), drc, lvs, power, gatesim and equiv. It failed rebuilt (no views
committed yet), record (no rows yet) and rtl, which fell back to its optimised second read and
reported the 28 detector registers that it reports on the ECO (plan, The rtl check on the ECO).

The rtl check on layouts of one netlist
---------------------------------------

Each run below is ``signoff run CONFIG --only rtl`` with a scratch configuration (``build/rtlx_lc``,
not committed) that names the ECO's ``design.json``, the derivative's netlist and one layout;
"second read" means that the check fell back to its optimised read.

=================  =============================================  ===========  ================================
Run                Layout                                         Second read  Result
=================  =============================================  ===========  ================================
try_234.5          the derivative at 234.5 um (the first cut)     yes          FAIL, the 28 detector registers
try_234.6          the derivative at 234.6 um                     no           PASS, 7 of 7 items, 1,223 s
try_234.7          the derivative at 234.7 um (the release)       no           PASS, 7 of 7 items, 1,262 s
try_2349           the derivative at 234.9 um                     no           PASS, 7 of 7 items, 1,198 s
e_again            run e of run 018_release, again                no           PASS, 7 of 7 items, 1,188 s
=================  =============================================  ===========  ================================

All five layouts carry the same netlist and the same 25,219 register and clock-gate names; they differ
only in placement and in what the flow's repair, tree and hold steps add (buffers, sizes, pin swaps,
Vt), none of which changes a function. One of them makes the check fall back, in a whole run and
alone, as every ECO layout did. So the fallback follows the layout, not the netlist's function or the
ECO, which adds weight to the 'tool:' row of release 1.3.1's rtl item. The same check on release
1.3.1's layout was run again at the start of this work (``build/rtl_retry_eco``): it fell back as
before (OPEN, 28 detector registers, 652 s).

Sign-off of the release layout (234.7 um)
------------------------------------------

Three whole sign-offs ran on the release layout and the committed views, each in its own folder:

=====================================================  ===============================================
Run                                                    Verdict
=====================================================  ===============================================
``make lc-signoff-run``, plain sign-off                FAIL: 29 passed, record alone failed (no rows
                                                       for the derivative in ``runs/signoff.csv`` yet)
``signoff run signoff/gme_lc.toml --record``           SIGNOFF PASS, 29 passed (record not applicable
                                                       while recording); wrote 16 rows for ``gme-lc``
``signoff run signoff/gme_lc.toml --release``          SIGNOFF PASS, 30 passed, record 18 of 18
=====================================================  ===============================================

The rtl check passed 7 of 7 items in each, with 194, 194 and 196 of 76,040 compare points left to
20,000 random cycles (441 in the scratch run try_234.7 above, which ran beside three others): how many
points the check decides varies with the load on the machine, on one layout and one netlist.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2414 s
           note: static, with ideal supplies: VDD at the 21 points of power.sources; VSS at the 12 points of power.sources
   PASS  rtl          7 of 7 items passed, 2766 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gme-lc: 30 passed; not applicable: frozen, antenna, levels, faults

Figures (the same in all three):

==========================================  ==================================
Figure                                      Value
==========================================  ==================================
Setup at SS, func / shift                   +37.7 ps / +781.0 ps
Hold at SS / TT / FF, both modes            +27.8 / +15.6 / +6.9 ps
Port registers from the mean arrival        10.7 ps (sign-off); ``make port-skew``
                                            9.7 ps at SS, 8.0 ps at FF
Die area (box) / core                       55,084 um2 / 54,055 um2
Cell area (sign-off, no taps) / wire        14,901 um2 / 562,490 um
Power at TT on the workload                 32.81 mW (SRAMs 14.56 mW, leakage 0.091 mW)
Static IR drop at TT                        2.43% (17.0 mV) on VSS, 1.20% on VDD
Router violations, drc                      0, pass
Synthesized cells / registers               75,193 / 24,152
==========================================  ==================================

Own checks on the same layout, each passed: ``make lc-check-floorplan-final`` (utilization 52.6%,
notch, pins, macros, 16 chains, 21 VDD and 12 VSS feed points on their straps, layers M1 to M7,
regions within 70% with the planned units in place), ``lc-vt-share`` (0 SLVT of 81,186 cells),
``lc-port-skew``, ``lc-scan-sim`` (16 chains, 1,574 bits each), ``lc-xsim``, ``lc-eqcheck``
(equivalent), ``eco-formal``, ``lc-views`` (abstract read back, models within 1.0 ps at SS and FF,
hand-off constraints 8 of 8 within 0.25 ps of sign-off) and ``lc-renamed-views`` (eight views
renamed, each differing by the name alone; abstract, models, netlist and constraints read back under
``gme_lc``).
