Brezno-GME integration notes
============================

Brezno-GME is delivered as one flat hard macro. ``make views`` writes the views
that the core integrator receives into ``build/views``, from the finished layout
of ``make layout``. The figures below are those of release 1.2 (run
015_release, commit 0aabb31) unless a run or release is named.

Speed grades
------------

=======  ============  ==========  ==================================================
Release  Commit        ``clk``     Use
=======  ============  ==========  ==================================================
1.5      453089f       833 ps      standard slot: 1.4 with the bank-hold mends, ``scan_en`` timed
1.4      cb2a453       833 ps      standard slot: 1.3's function in a new layout
2.0      a87c639       833 ps      ``gme_lc``: 1.5's function on the large-cache outline
1.3      085b027       833 ps      1.2 GHz grade with ``min_inliers``, an ECO of 1.2
1.2      0aabb31       833 ps      1.2 GHz grade, this note
1.1      e7218bc       889 ps      1.125 GHz grade, the specification's limit
=======  ============  ==========  ==================================================

Both grades have the same RTL (frozen at commit 18bd691), function, ports, pin
order, outline and cycle behaviour; scan shift runs at 4.0 ns in both. They
differ in synthesis and layout, which were redone at 833 ps for release 1.2, in
the constraints, the power and the timing views. A top takes the views of the
grade that it builds, each from its own commit.

Views
-----

=================  ==============================================================
File               Contents
=================  ==============================================================
``gme.gds``        Merged layout, standard cells included, SRAMs as the kit's empty cells
``gme.lef``        Abstract: outline, pins, supply straps and routing blockages
``gme.v``          Final netlist, without fill
``gme.spef``       Parasitics of the routed layout, extracted by OpenROAD with the kit's rules
``gme_func.sdc``   Functional constraints as sign-off reads them, written out flat
``gme_shift.sdc``  Scan shift constraints as sign-off reads them, written out flat
``gme_ss.lib``     Timing model at SS (0.63 V, 100 C), library ``gme_ss``
``gme_ff.lib``     Timing model at FF, library ``gme_ff``
=================  ==============================================================

Each timing model is written in a session that reads only its own corner's
Liberty. A fast model written once by hand with both corners loaded took the
slow corner's minimum period (865 ps for 469 ps). The models are written from
``constraints/gme_views.sdc``, which is the functional mode without the driving
cell on the inputs, so that no driver enters the model's arcs; release 1.5's
from ``constraints/gme_views_timed.sdc``, the same without the case analysis on
``scan_en``, so that they carry its arcs (Release 1.5). With the present
writer a model from the functional constraints came out the same.

The LEF, both timing models and, from release 1.2 on, the constraints of both
modes are also committed in ``views/``. ``make release-views`` writes them into
``build/release``: the LEF once the abstract's read-back has passed, the models
once the model check has passed, the constraints as written. The sign-off holds
the committed copies equal to a fresh build (``[[rebuilt]]`` in
``signoff/gme.toml``), and ``make views`` then holds the constraints to the
sign-off's figures (Hand-off constraints). ``make commit-views`` copies a new
build over the committed ones.

Note that the model writer leaves out path exceptions with ``-to``. The
maximum delay and the removed hold check from ``rst_n`` to the synchronizer are
therefore missing from the models, which time ``rst_n`` as an ordinary
synchronous input. At the top, ``rst_n`` must be constrained as an asynchronous
input with at most one clock period (833 ps in release 1.2, 889 ps in release
1.1) to the macro pin.

Outline and pins
----------------

The macro is an L inside a 222.75 x 222.75 um box (228.5 um in release 1.0).
The notch in the northeast (x 133.65 to 222.75, y 144.79 to 222.75) is left for the reference cache and holds
no cells, pins, wires or supply straps of the macro. The LEF gives the full box
as its size. The top routes over the macro only on M8 and M9, so each layer from
M7 down is blocked whole over the L, less a clearance of 0.1 um round each pin.
M8 and M9 keep the drawn shapes, with the VDD and VSS pins on the M9 straps.
``scripts/clip_lef_notch.py`` builds these blockages from the writer's merged
and drawn abstracts, takes the notch, as the DEF's die area gives it, out of
every one, and fails if a pin lies there. In run 013_release the abstract holds
1,263 blockage rectangles (96,097 in run 008, before that abstract was built). ``make views``
reads it back in a fresh session with the kit's technology LEF alone, and fails
if its size, pins, pin layers or shapes differ from the layout, or if a pin or
blockage lies in the notch. The kit's technology LEF has no OVERLAP layer, so the L itself is not
drawn in the LEF, and the top must allow the cache to overlap the macro's box in
the notch.

=======================================  =====  =====  ===================
Pins                                     Edge   Layer  Position (um)
=======================================  =====  =====  ===================
``s_axis_tdata[255:0]``                  West   M4     y 5.0 to 122.2
``s_axis_tvalid``, ``s_axis_tlast``      West   M4     y 122.6 and 123.0
``s_axis_tready``                        West   M4     y 123.5
``rst_n``, ``scan_en``                   West   M4     y 123.9 and 124.4
``scan_in[15:0]``                        West   M4     y 124.8 to 131.5
``clk``                                  West   M4     y 111.4
``m_axis_tdata[63:0]``                   South  M5     x 144.1 to 184.4
``m_axis_tvalid``, ``m_axis_tlast``      South  M5     x 163.6 and 164.9
``m_axis_tready``                        South  M5     x 164.3
``scan_out[15:0]``                       South  M5     x 139.2 to 189.3
=======================================  =====  =====  ===================

Supply
------

``VDD`` and ``VSS`` are pins on the M9 straps, 1.6 um wide and alternating every
5 um across the L. The grid was judged with feed points on M9 under a bump array
of 50 um pitch for each rail, which gave 1.37% (9.6 mV) static drop at TT at
833 ps (1.26% in release 1.1 at 889 ps, 1.37% in release 1.0). A top that
feeds the straps more sparsely must judge the drop again. Signals inside the
macro use M1 to M7, and M8 and M9 carry only its grid.

Power
-----

Power at TT on the bench's workload run (47.1 us at 833 ps, 50.2 us at 889 ps;
activity of the final netlist, parasitics of the routed layout). The release 1.2
layout at 889 ps comes from ``make power-889``, sign-off's power check alone
with the functional constraints and the workload at 889 ps:

===================================  ============  ============  ============  ===========
Part                                 1.2, 833 ps   1.2, 889 ps   1.1, 889 ps   1.0, 889 ps
===================================  ============  ============  ============  ===========
Total                                32.96 mW      31.80 mW      31.45 mW      33.00 mW
SRAMs (specified figures)            14.55 mW      14.55 mW      14.55 mW      14.55 mW
Clock tree and clock gates           6.17 mW       5.78 mW       5.49 mW       5.88 mW
Registers                            9.09 mW       8.52 mW       8.51 mW       9.36 mW
Combinational logic                  3.15 mW       2.95 mW       2.91 mW       3.20 mW
Leakage (included above)             0.092 mW      0.092 mW      0.088 mW      0.098 mW
===================================  ============  ============  ============  ===========

The SRAMs count the specified 3.0 mW for each 256x256, 2.0 mW for each 256x128
and 1.5 mW for the 256x64, because their Liberty holds only placeholder power.

Clock and port timing
---------------------

``clk`` drives the tree's root buffer next to its pin. The mean register
insertion delay, midway between early and late arrival, is 296.7 ps at SS and
178.4 ps at FF (sign-off's figures; 272.5 and 167.3 ps in release 1.1, 295.3
and 178.7 ps in release 1.0), so the top's tree must reach the ``clk`` pin that
much earlier than its own registers. With the derates, register arrivals span
250.6 ps (early) to 329.4 ps (late) at SS and 149.9 to 200.3 ps at FF (model
check, block side). Every port register lies within 30 ps of the mean arrival, and the port
budgets count from that mean:

==========================================  ================  ================
Ports                                       Maximum (ps)      Minimum (ps)
==========================================  ================  ================
``s_axis_tdata``, ``tvalid``, ``tlast``     input 400         0
``s_axis_tready``                           output 440        0
``m_axis_tdata``, ``tvalid``, ``tlast``     output 470        0
``m_axis_tready``                           input 490         0
Scan ports, and every port in shift mode    40% of a period   0
==========================================  ================  ================

The port budgets count from the mean arrival of the macro's clock tree, so a top
must count its input and output delays from the clock at the macro's registers,
which is the arrival at ``clk`` plus the insertion delay. With ideal input edges,
as in the models, every input meets hold at both corners (table below).

Timing models against the block
-------------------------------

``make views`` runs ``make model-check``, which times each corner twice, each
time in a fresh session that reads only that corner's Liberty. One session times
the routed block (``6_finish.odb`` with ``gme.spef``, the parasitics read before
the constraints), the other the model as a black box in a top of one cell. Both
apply ``constraints/gme_views.sdc``. The check fails if an input slack, an
output arrival, the minimum period or the tree latency without derate differs by
more than 1 ps, and it writes ``build/views/model_check.rpt``. The figures below
are from ``make views`` in run 015_release.

The block's port delays count from the register nearest the mean clock arrival.
The model has no registers, so in its top the same constraints count from the
clock edge at the port. Its input slacks then read larger in setup by that
register's late latency and smaller in hold by its early latency (307.6 and
264.0 ps at SS, 185.2 and 161.8 ps at FF). The table gives the model's input
slacks from the same register, and the report also lists them as run.

===============================  ================  ========  ========  ========  ========
Ports                            Check (ps)        SS block  SS model  FF block  FF model
===============================  ================  ========  ========  ========  ========
``s_axis_tdata``, tvalid, tlast  setup slack       110.90    110.90    249.16    249.16
``s_axis_tdata``, tvalid, tlast  hold slack        17.86     17.86     8.67      8.67
``m_axis_tready``                setup slack       69.66     69.66     178.26    178.26
``m_axis_tready``                hold slack        58.16     58.16     28.85     28.85
``scan_in``                      setup slack       178.53    178.54    331.35    331.35
``scan_in``                      hold slack        42.82     42.82     9.81      9.81
``rst_n``                        setup slack       783.69    untimed   811.27    untimed
``s_axis_tready``                latest arrival    508.47    508.64    280.51    280.63
``s_axis_tready``                earliest arrival  433.53    433.43    245.68    245.47
``m_axis_tdata``, tvalid, tlast  latest arrival    578.03    578.22    318.25    318.36
``m_axis_tdata``, tvalid, tlast  earliest arrival  413.24    413.08    235.26    235.14
``scan_out``                     latest arrival    670.63    670.83    374.45    374.55
``scan_out``                     earliest arrival  398.80    398.60    229.53    229.50
``clk``, register to register    minimum period    812.64    812.64    453.91    453.91
``clk``, tree to all sinks       latency, min      148.31    156.11    91.02     95.81
``clk``, tree to all sinks       latency, max      329.38    313.70    200.28    190.74
``clk``, tree without derate     latency, min      156.11    156.11    95.81     95.81
``clk``, tree without derate     latency, max      313.70    313.70    190.74    190.74
``clk``, flops only              latency, min      250.61    --        149.85    --
``clk``, flops only              latency, max      329.38    --        200.28    --
===============================  ================  ========  ========  ========  ========

Every slack, arrival and period agrees within 0.25 ps, which is taken to be the
interpolation in the model's tables. The differences over 1 ps are these:

* The model carries the tree's latency as its clock pin's internal latency, to
  every sink, and writes it without the derate of 5% on cells and wires that
  ``constraints/gme_derate.sdc`` applies. The block's latency with the derate is
  therefore 5% longer at the late end and 5% shorter at the early end. Without
  the derate both agree. The minimum is at the SRAMs' clock pins, which the
  tree reaches 59 ps (FF) to 102 ps (SS) before the first flop. The flops' own
  spread (early minimum to late maximum) is not in the model.
* ``rst_n`` has no input delay in the constraints, only the maximum delay of
  833 ps to the synchronizer, which the model leaves out. It is therefore
  untimed in the model's top. The model still holds setup and hold arcs for
  ``rst_n``, so a top that gives it an input delay times it as a synchronous
  input, as the note under Views says.
* ``scan_en`` is held at 0 by case analysis in these constraints and is timed in
  neither session.

The model's clock-to-output arcs are also written without the derate. The FF
model was timed once by hand with the derates removed, and its output arrivals
came out about 5% earlier than the block's. The top must therefore apply the
same cell derate to the macro. The setup and hold arcs of the inputs already
hold the block's derated paths.

An earlier version of these sessions read the constraints before the
parasitics. The mean clock arrival, which the constraints compute as they are
read, then came out without wire delays, 8.7 ps early at FF, and the sessions
reported -1.11 ps of hold at ``scan_in``. The models themselves do not depend on
that order (the FF model is the same file either way).

Hand-off constraints
--------------------

``gme_func.sdc`` and ``gme_shift.sdc`` are the constraints of each mode as
sign-off reads them, written out flat from the finished layout so that a top
reads them without the project's files. They start with ``set_units -time ps
-capacitance fF`` and hold the clock, the case analysis of ``scan_en``, the port
budgets, the exceptions of ``rst_n``, the driving cell of every input
(``BUFx4_ASAP7_75t_R``, ``clk`` included, about 5 ps at SS), the 4 fF load of
every output and the derates of ``constraints/gme_derate.sdc``: 5% on cells and
wires, 10% on the SRAMs.

=============================  ==========================  ==========================
Constraint                     ``gme_func.sdc``            ``gme_shift.sdc``
=============================  ==========================  ==========================
``clk`` period, propagated     833 ps                      4,000 ps
Clock uncertainty              27 ps setup, 8 ps hold      27 ps setup, 8 ps hold
``scan_en`` (case analysis)    0                           1
Port budgets                   Clock and port timing       40% of the period
``rst_n`` to the synchronizer  833 ps at most, no hold     833 ps at most, no hold
Derate on cells and wires      0.95 early, 1.05 late       0.95 early, 1.05 late
Derate on the SRAMs            0.90 early, 1.10 late       0.90 early, 1.10 late
Driving cell of every input    ``BUFx4_ASAP7_75t_R``       ``BUFx4_ASAP7_75t_R``
Load of every output           4 fF                        4 fF
=============================  ==========================  ==========================

``make views`` holds them to sign-off. Each mode is timed at SS and at FF in a
fresh session that reads only ``gme.v``, ``gme.spef``, that mode's constraints
and that corner's Liberty, as a top does; the worst setup and hold slack of
each session must agree with sign-off's figures for the same layout within
1 ps (``build/views/handoff_check.rpt``; the sessions leave out a delay term of
the router's timer that sign-off's timer lacks, see below). In run
015_release:

=====  ======  =====  ========  ========  ==========  ===========================================  ====
Mode   Corner  Check  Hand-off  Sign-off  Difference  Hand-off endpoint                            Note
=====  ======  =====  ========  ========  ==========  ===========================================  ====
func   SS      setup  20.93     20.95     -0.02       u_fitter.u_solver.u_mac.acc[71]$_DFFE_PP_/D
func   SS      hold   19.61     20.48     -0.87       u_frontend.u_skid.spare_data[0]$_DFFE_PP_/D
func   FF      setup  171.49    171.38    +0.11       u_output.not_full_q$_DFF_P_/D
func   FF      hold   8.48      8.47      +0.01       u_frontend.luma_first$_DFFE_PP_/SI
shift  SS      setup  778.00    778.00    +0.01       u_rst_sync.stage1$_DFF_P_/D
shift  SS      hold   19.61     20.48     -0.87       u_frontend.u_skid.spare_data[0]$_DFFE_PP_/D
shift  FF      setup  808.87    808.87    -0.00       u_rst_sync.stage1$_DFF_P_/D
shift  FF      hold   8.48      8.47      +0.01       u_frontend.luma_first$_DFFE_PP_/SI
=====  ======  =====  ========  ========  ==========  ===========================================  ====

A copy of the functional constraints without the eight derate lines failed all
four functional figures on the release 1.1 layout (setup +42.3 ps and hold
+9.8 ps at SS, +22.4 and +4.0 ps at FF); ``make handoff-check-try SDC=FILE``
runs the check on any copy. The check compares worst slacks only: a change that
moves no worst path, such as a lost exception on ``rst_n`` hold, passes it. Hold
at SS comes 0.87 ps short of sign-off's in release 1.2, on an input of the
stream: the constraints name one reference register for both corners, where
sign-off picks the nearest register at each corner on its own.

The delay term that the sessions leave out is one that the router's timer adds
where inputs of a gate switch together; sign-off's timer does not count it. It
only lengthens late paths, so a top timed with the router's timer and the term
on reads the macro's setup slack smaller than sign-off's, which is the safe side,
and reads the same hold. Its size follows the path: it is largest on carry
chains of full adders, about 7 ps for each adder from carry in to carry out. On
the release 1.0 layout, whose worst path at SS is such a chain in the warp's
vertical group, it took 6.6 ps off the worst setup (33.6 ps against 40.2 ps).
The same sessions with the term on gave, on the worst setup path at SS (the
fitter's accumulator): 29.82 ps against 30.52 ps in release 1.1 (0.7 ps) and
20.36 ps against 20.93 ps in release 1.2 (0.6 ps); at FF 0.17 and 0.27 ps; hold
at both corners did not move. Other paths were not compared one by one: a top
that times the macro with that timer should expect its setup slacks on
carry-chain paths to read a few ps below sign-off's, 6.6 ps on the worst path
seen so far, and needs no allowance on hold.
The released parasitics are extracted by OpenROAD with the kit's rules and
layer and via resistances, as sign-off extracts them; on the 1.0 layout they
matched sign-off's line for line but for the date, while the router's own
extraction gave 10% more wire capacitance and put worst setup at SS 9.8 ps short.

Reference register of the port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the macro's registers
(Clock and port timing). SDC cannot state a mean, so the constraints name the
clock pin of one register with ``-reference_pin`` in every input and output
delay, and a timer adds that pin's clock arrival to each budget: the late
arrival for setup and the early one for hold, at each corner, with the derates.
The register has no other role: it stands for the tree's mean insertion delay,
midway between early and late arrival over the rising-edge registers, with the
SRAMs and clock gates left out. At a top its arrival includes the top's own
latency to ``clk``, so the budgets move with the top's tree.

The register is picked when the views are written, with SS and FF loaded and
the parasitics read, as the one nearest the mean at both corners, so another
layout may pick another one. Release 1.0's constraints named
``u_detector.in_tag[1]``, picked at SS alone without parasitics, which lay
6.8 ps before the mean at FF. Release 1.1's constraints name
``u_detector.row_word[4][2]``, a register of the detector's row store; the
recovery left both it and ``u_detector.in_tag[1]`` in place. Release 1.2's
constraints name ``u_warp.u_out.carry_word[55]``, a register of the warp
evaluator's output unit, since the layout redone at 833 ps moved the tree's
mean. Sign-off picks the nearest register at each corner on its own. Release
1.3.1's constraints take their register otherwise (Release 1.3, below).

Scan and reset
--------------

There are 16 chains of 1,508 or 1,509 flops (24,139 scan flops), from ``scan_in[i]`` to
``scan_out[i]``, shifted with ``scan_en`` high and the clock gates open through
their test enables. The scan flops have only an inverting output, so a chain
inverts at every stage. ``rst_n`` is active low and must stay asserted for at
least 16 clock cycles. The macro clears ``s_axis_tready`` at the third clock
edge after assertion, as the interface notes describe (Brezno-GME interface).

Estimates
---------

The SRAMs have only a typical Liberty view, which sign-off derates by 10% at
every corner, and their power is the specified figure rather than a
characterized one. The timing models and the power figures carry both estimates.

Release 1.3
-----------

Release 1.3 is release 1.2 with one functional change, made as an ECO on its
routed layout (plan, Functional ECO of release 1.3). The ports, pin order,
outline, clock tree, power grid and the cycles at every port are those of
release 1.2, and so are the constraints, the port budgets and the grade.

The change is a new CONFIG field. ``min_inliers`` (bits 127:122) is the fewest
inliers with which the fitter accepts its best hypothesis: 0 to 3 mean 3, and 4
to 63 apply as written. MODEL status 2 then means that no hypothesis reached
max(3, ``min_inliers``) inliers, and its inlier count is the best hypothesis's,
0 to 62. Release 1.2 ignored these bits. A host that wrote anything there, as
release 1.2's own cases did, must now write 0 to 3 to keep release 1.2's
results. The interface notes of the release carry the field (``doc/interface.rst``
in the patched copy that ``make eco-src`` writes).

The views of release 1.3 are committed in ``views/eco`` under the names of
``views``. The abstract equals release 1.2's. The timing models and constraints
are written from the ECO's layout. Their reference register of the port budgets
is ``u_detector.u_mean.product_carry[19]``, picked otherwise than release 1.2's
(Reference register of the port budgets): the ECO's layout is timed with one
corner loaded at a time, and the register named is the one whose early and late
arrival at SS and at FF come nearest those of the registers that sign-off picks
at each corner (``u_detector.u_fast.dark[13]`` at SS,
``u_warp.u_seq.row_x_low[7]`` at FF), within 0.66 ps in all four. Against
sign-off, the constraints read every worst slack within 0.62 ps in both modes
(hold at SS -0.07 ps, setup at FF +0.62 ps). The register that the two-corner
session had picked, ``u_corr.wdata_q[6]``, lay at the mean of both corners but
arrived 1.94 ps early on the early edge at SS, and read hold at SS 1.95 ps low.
The 12 new registers sit in scan chain 7, which now holds 1,521 flops against
1,508 or 1,509 in the others, so a shift of every chain takes 1,521 cycles.


Release 2.0: the large-cache derivative ``gme_lc``
--------------------------------------------------

Release 2.0 is a second macro, ``gme_lc``, for the encoder-core variant with the
larger reference cache. Its function is release 1.5's (release 1.2's RTL with the
``min_inliers`` field and the bank-hold mends; release 1.5's section below,
Function), and so are its interface notes (``doc/interface.rst`` in the copy that
``make r15-src`` writes). Its ports, port order on each edge, port budgets, grade
(833 ps in ``func``, scan shift at 4.0 ns), cycles at every port, clocking,
reset, scan and supply are release 1.2's, with ``scan_en`` held in both modes as
there: no path from ``scan_en`` is timed, and its models have no arc for it. It
is a new layout on a new outline, so it has its own views, which a chip library
can hold beside the standard cores' ``gme``: every view names the cell
``gme_lc``. ``make lc-renamed-views`` writes them into ``build/lc/release``.

=======================  ============================================================
View                     Contents
=======================  ============================================================
``gme_lc.gds``           Merged layout, top structure ``gme_lc``
``gme_lc.lef``           Abstract, ``MACRO gme_lc`` (``FOREIGN gme_lc``), as for
                         release 1.2: full box as size, M1 to M7 blocked over the L less
                         the notch and 0.1 um round each pin, M8 and M9 drawn
``gme_lc.v``             Final netlist, module ``gme_lc``
``gme_lc.spef``          Parasitics, ``*DESIGN "gme_lc"``
``gme_lc_func.sdc``,     Constraints of both modes written out flat, with
``gme_lc_shift.sdc``     ``current_design gme_lc``
``gme_lc_ss.lib``,       Timing models, libraries ``gme_lc_ss`` and ``gme_lc_ff``, cell
``gme_lc_ff.lib``        ``gme_lc``
=======================  ============================================================

The LEF, the models and the constraints are committed in ``views/lc``. The views
are the flow's views of the derivative with the cell's name changed at the places
that carry it, and are checked to differ from them by the name alone (plan, The
cell name ``gme_lc``). The derivative's netlist inside sign-off and the bench is
still the RTL's module ``gme``.

Footprint and notch. The macro is an L inside a 234.7 x 234.7 um box
(55,084 um2). The notch, left for the larger reference cache, is x 117.35 to
234.7 and y 129.085 to 234.7 (0.50 W x 0.45 H), and holds no cell, pin, wire or
strap of the macro. The abstract's size is the full box; the top must let the
cache overlap the box in the notch, as for release 1.3.1.

=======================================  =====  =====  ===================
Pins of ``gme_lc``                       Edge   Layer  Position (um)
=======================================  =====  =====  ===================
``s_axis_tdata[255:0]``                  West   M4     y 5.0 to 133.1
``s_axis_tvalid``, ``s_axis_tlast``      West   M4     y 133.6 and 134.1
``s_axis_tready``                        West   M4     y 134.6
``rst_n``, ``scan_en``                   West   M4     y 135.0 and 135.6
``scan_in[15:0]``                        West   M4     y 136.0 to 143.3
``clk``                                  West   M4     y 117.4
``m_axis_tdata[63:0]``                   South  M5     x 151.8 to 194.4
``m_axis_tvalid``, ``m_axis_tlast``      South  M5     x 172.4 and 173.7
``m_axis_tready``                        South  M5     x 173.1
``scan_out[15:0]``                       South  M5     x 146.7 to 199.5
=======================================  =====  =====  ===================

The pins keep release 1.2's edges, layers and order; their positions follow the
outline (west pins from 5 um to 6 um below ``u_feat0``, clk at the middle of the
west edge, south pins from 0.625 to 0.85 of the width).

Supply. ``VDD`` and ``VSS`` are pins on the M9 straps as in release 1.2. The
grid was judged with 21 VDD and 12 VSS feed points on M9 under each rail's 50 um
bump array, every site of the L outside the notch, written from the outline
(release 1.2's two VSS points at (137.5, 137.5) and (187.5, 137.5) lie in the new
notch); sign-off's ir check read 2.39% (16.8 mV) of static drop on VSS and 1.15%
on VDD at TT (run 024_lc). A top that feeds the straps more sparsely must judge
the drop again.

Timing. The reference register of the port budgets in the derivative's
constraints is ``u_frontend.g_bank[1].body_q[83]``, which the constraints' writer
picks near the tree's mean arrival at SS and FF (the constraints read every worst
slack within 0.78 ps of sign-off's in both modes at SS and FF, run 024_lc; at FF
their hold is 0.59 ps better than sign-off's). Setup at SS in ``func`` is +30.9
ps and hold at FF +6.9 ps in sign-off; port registers lie within 15.3 ps of the
tree's mean arrival in sign-off (16.3 ps at SS and 12.1 ps at FF with the flow's
parasitics). The mean register insertion delay is 284.5 ps at SS and 173.2 ps at
FF with sign-off's parasitics. The views of this layout replace those of commit
9a0aa48 (run 019_lc): the abstract is the same, the models, constraints,
netlist, parasitics and GDS are new, and the top's timing must be run again.

Release 1.4: release 1.3's function in release 1.2's slot
---------------------------------------------------------

Release 1.4 replaces release 1.2's macro in the standard cores' slot. It carries
release 1.3's function (release 1.2's RTL with the ``min_inliers`` field, as
release 1.3.1) in a new layout of release 1.2's footprint, and it
is signed off, which release 1.3.1 is not. The cell is ``gme`` in every view: the
integrator swaps the views in ``views/r14`` (``gme.lef``, ``gme_ss.lib``,
``gme_ff.lib``, ``gme_func.sdc``, ``gme_shift.sdc``) and the GDS, netlist and
parasitics that ``make r14-views`` writes into ``build/r14/views``, and keeps the
slot.

What does not change for the integrator:

- Outline, notch, pins and supply: the 222.75 um box with the 0.40 W x 0.35 H
  notch, every pin's name, direction, use, layer and shape, the pins' order on
  each edge, and the ``VDD`` and ``VSS`` straps on M8 and M9 with their vias are
  release 1.2's. Sign-off's ``frozen`` check holds them against release 1.2's
  routed DEF, and ``make r14-abstract-check`` holds the abstract and both
  models' pins and buses to release 1.2's committed views (plan, Footprint and
  the frozen keys).
- Function, ports, port budgets, drivers and loads, the grade (833 ps in
  ``func``, scan shift at 4.0 ns), cycles at every port, reset, scan (16
  chains) and the feed points that the grid was judged with (21 VDD, 14 VSS).

What changes:

- The configuration word's ``min_inliers`` field (release 1.3; interface notes).
  Firmware that leaves it at 0 keeps release 1.2's behaviour.
- The abstract's obstructions, the timing models' arcs and the parasitics are
  the new layout's; the top's timing must be run again with the new views.
- The mean register insertion delay is 288.7 ps at SS and 179.6 ps at FF
  (sign-off's figures, and the port-skew script's on sign-off's parasitics),
  against release 1.2's 296.7 and 178.4 ps: 8.0 ps earlier at SS and 1.2 ps later
  at FF, inside the 10 ps and 5 ps that the plan allows, so the top's tree,
  balanced to release 1.2, need not be rebalanced. Interface paths see the
  difference: at SS the macro's registers clock 8.0 ps earlier than the top
  expects, so the top's paths into the macro lose up to 8 ps of setup and its
  paths out of the macro up to 8 ps of hold at SS; at FF the shift is 1.2 ps.
  The top should re-time its interface with the new views in any case.
- Setup at SS in ``func`` is +28.2 ps and hold at FF +8.2 ps in sign-off (run
  021_r14); port registers lie within 10.7 ps of the tree's mean arrival. The
  port budgets in the hand-off constraints count from
  ``u_output.m_axis_tdata[11]``, the register nearest sign-off's picks of this
  layout at SS and at FF (``flow/references_14.txt``).
- Static IR drop with the same feed points is 1.39% (VSS) and 1.19% (VDD) at
  TT, and power on the workload at TT 33.00 mW at 833 ps.

Release 1.5: the bank-hold mends and ``scan_en`` timed, in release 1.2's slot
-----------------------------------------------------------------------------

Release 1.5 replaces release 1.4 (and release 1.2) in the standard cores' slot; its
sign-off is OPEN on the rtl check's 'tool:' row alone (plan, Sign-off of release
1.5). The
cell is ``gme`` in every view: the integrator swaps the views in ``views/r15``
(``gme.lef``, ``gme_ss.lib``, ``gme_ff.lib``, ``gme_func.sdc``, ``gme_shift.sdc``)
and the GDS, netlist and parasitics that ``make r15-views`` writes into
``build/r15/views``, and keeps the slot. Outline, notch, pins, supply straps and
feed points, ports, port budgets, drivers and loads, the grade, cycles, reset and
the 16 scan chains are release 1.4's, held as release 1.4's are (sign-off's
``frozen``, ``make r15-abstract-check``).

What changes:

- Function, at the ports (interface notes; ``eco/README.rst``, Bank-hold mends):
  a ``CONFIG`` that waits for a bank holding another tag aborts that tag's luma
  frame in progress (MODEL status 3) instead of stalling the input; a ``CONFIG``
  that waited is checked for its fields (code 2) once the bank is free; after a
  tag's ``FRAME_END``, its ``MODEL``, ``SOURCE``, ``WINDOW`` and ``FRAME_END``
  packets are code 2 (its remaining luma rows are taken). A host that keeps to
  the host rules and sends nothing of a frame after its ``FRAME_END`` but luma
  rows sees no difference.
- ``scan_en`` is timed at the shift clock. ``gme_shift.sdc`` holds no case
  analysis on it: its 40% input budget (1.6 ns at 4.0 ns) bounds its paths to
  every scan flop's SE pin and every clock gate's test enable. Both timing
  models are written from ``constraints/gme_views_timed.sdc`` (the functional
  constraints without driving cells and without the case analysis), so they
  carry setup and hold arcs from ``scan_en`` to ``clk`` beside the functional
  ones; a top that holds ``scan_en`` at 0 in its functional mode disables them
  there, and its shift mode times them. The model check compares them with the
  block at the functional period, where ``scan_en``'s setup slack is negative
  (-249.3 ps at SS, equal in block and model), since the port is timed only at
  the shift clock. Release 1.4's and release 2.0's models have no such arc.
- The abstract's obstructions, the timing models' arcs and the parasitics are the
  new layout's; the top's timing must be run again with the new views.
- The mean register insertion delay is 304.5 ps at SS and 182.3 ps at FF
  (the port-skew script on sign-off's parasitics) against release 1.2's 296.7 and
  178.4 ps: 7.8 ps later at SS and 3.9 ps later at FF, inside the 10 ps and 5 ps
  that the plan allows, so the top's tree, balanced to release 1.2, need not be
  rebalanced; against release 1.4 the macro's registers clock 15.8 ps later at SS
  and 2.7 ps later at FF. The top's paths out of the macro gain that much hold
  and lose that much setup, and its paths into the macro the reverse.
- Setup at SS in ``func`` is +13.7 ps and hold at FF +8.3 ps in sign-off (run
  023_r15); port registers lie within 15.2 ps of the tree's mean arrival.
  The port budgets in the hand-off constraints count from ``u_feat1.wdata_q[178]``, the
  register nearest sign-off's picks of this layout at SS and at FF
  (``flow/references_15.txt``).
- Static IR drop with the same feed points is 1.35% (VSS) and 1.21% (VDD) at TT, and power on the
  workload at TT 32.71 mW at 833 ps.
