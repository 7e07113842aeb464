Brezno-GME integration notes
============================

Brezno-GME is delivered as one flat hard macro. ``make views`` writes the views
that the core integrator receives into ``build/views``, from the finished layout
of ``make layout``. The figures below are those of release 1.1 (run
013_release, commit e7218bc) unless a run is named.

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
cell on the inputs, so that no driver enters the model's arcs. With the present
writer a model from the functional constraints came out the same.

The LEF and both timing models of a release are also committed in ``views/``.
``make release-views`` writes them into ``build/release`` once the abstract's
read-back and the model check have passed, and the sign-off holds the committed
copies equal to a fresh build (``[[rebuilt]]`` in ``signoff/gme.toml``).
``make commit-views`` copies a new build over the committed ones.

Note that the model writer leaves out path exceptions with ``-to``. The
maximum delay and the removed hold check from ``rst_n`` to the synchronizer are
therefore missing from the models, which time ``rst_n`` as an ordinary
synchronous input. At the top, ``rst_n`` must be constrained as an asynchronous
input with at most one clock period (889 ps) to the macro pin.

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
of 50 um pitch for each rail, which gave 1.26% (8.8 mV) static drop at TT (1.37% in release 1.0). A top that
feeds the straps more sparsely must judge the drop again. Signals inside the
macro use M1 to M7, and M8 and M9 carry only its grid.

Power
-----

Power at TT on the bench's workload run (50.2 us at 889 ps, activity of the
final netlist, parasitics of the routed layout):

===================================  =========  ===========
Part                                 Power      Release 1.0
===================================  =========  ===========
Total                                31.45 mW   33.00 mW
SRAMs (specified figures)            14.55 mW   14.55 mW
Clock tree and clock gates           5.49 mW    5.88 mW
Registers                            8.51 mW    9.36 mW
Combinational logic                  2.91 mW    3.20 mW
Leakage (included above)             0.088 mW   0.098 mW
===================================  =========  ===========

The SRAMs count the specified 3.0 mW for each 256x256, 2.0 mW for each 256x128
and 1.5 mW for the 256x64, because their Liberty holds only placeholder power.

Clock and port timing
---------------------

``clk`` drives the tree's root buffer next to its pin. The mean register
insertion delay, midway between early and late arrival, is 272.5 ps at SS and
167.3 ps at FF (sign-off's figures; 295.3 and 178.7 ps in release 1.0), so the
top's tree must reach the ``clk`` pin that much earlier than its own registers.
With the derates, register arrivals span 227.8 ps (early) to 314.9 ps (late) at
SS and 139.3 to 194.4 ps at FF (model check, block side). Every port register lies within 30 ps of the mean arrival, and the port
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
are from ``make views`` in run 013_release.

The block's port delays count from the register nearest the mean clock arrival.
The model has no registers, so in its top the same constraints count from the
clock edge at the port. Its input slacks then read larger in setup by that
register's late latency and smaller in hold by its early latency (284.4 and
241.5 ps at SS, 174.3 and 151.5 ps at FF). The table gives the model's input
slacks from the same register, and the report also lists them as run.

===============================  ================  ========  ========  ========  ========
Ports                            Check (ps)        SS block  SS model  FF block  FF model
===============================  ================  ========  ========  ========  ========
``s_axis_tdata``, tvalid, tlast  setup slack       133.32    133.32    283.35    283.35
``s_axis_tdata``, tvalid, tlast  hold slack        37.85     37.86     10.71     10.72
``m_axis_tready``                setup slack       101.11    101.12    219.45    219.46
``m_axis_tready``                hold slack        81.08     81.08     37.81     37.81
``scan_in``                      setup slack       199.40    199.41    354.81    354.81
``scan_in``                      hold slack        57.87     57.87     19.46     19.47
``rst_n``                        setup slack       844.37    untimed   868.90    untimed
``scan_en``                      setup and hold    untimed   untimed   untimed   untimed
``s_axis_tready``                latest arrival    499.78    499.93    273.92    274.05
``s_axis_tready``                earliest arrival  424.49    424.48    237.18    236.99
``m_axis_tdata``, tvalid, tlast  latest arrival    559.71    559.84    313.56    313.65
``m_axis_tdata``, tvalid, tlast  earliest arrival  406.15    405.94    234.78    234.74
``scan_out``                     latest arrival    598.16    598.20    341.98    342.01
``scan_out``                     earliest arrival  374.69    374.66    215.56    215.49
``clk``, register to register    minimum period    859.19    859.19    476.52    476.52
``clk``, tree to all sinks       latency, min      109.71    115.48    71.43     75.19
``clk``, tree to all sinks       latency, max      314.94    299.94    194.38    185.12
``clk``, tree without derate     latency, min      115.48    115.48    75.19     75.19
``clk``, tree without derate     latency, max      299.94    299.94    185.12    185.12
``clk``, flops only              latency, min      227.77    --        139.25    --
``clk``, flops only              latency, max      314.94    --        194.38    --
===============================  ================  ========  ========  ========  ========

Every slack, arrival and period agrees within 0.25 ps, which is taken to be the
interpolation in the model's tables. The differences over 1 ps are these:

* The model carries the tree's latency as its clock pin's internal latency, to
  every sink, and writes it without the derate of 5% on cells and wires that
  ``constraints/gme_derate.sdc`` applies. The block's latency with the derate is
  therefore 5% longer at the late end and 5% shorter at the early end. Without
  the derate both agree. The minimum is at the SRAMs' clock pins, which the
  tree reaches 68 ps (FF) to 118 ps (SS) before the first flop. The flops' own
  spread (early minimum to late maximum) is not in the model.
* ``rst_n`` has no input delay in the constraints, only the maximum delay of
  889 ps to the synchronizer, which the model leaves out. It is therefore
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
``clk`` period, propagated     889 ps                      4,000 ps
Clock uncertainty              27 ps setup, 8 ps hold      27 ps setup, 8 ps hold
``scan_en`` (case analysis)    0                           1
Port budgets                   Clock and port timing       40% of the period
``rst_n`` to the synchronizer  889 ps at most, no hold     889 ps at most, no hold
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
the router's timer that sign-off's timer lacks). In run 013_release:

=====  ======  =====  ========  ========  ==========  ===========================================  ====
Mode   Corner  Check  Hand-off  Sign-off  Difference  Hand-off endpoint                            Note
=====  ======  =====  ========  ========  ==========  ===========================================  ====
func   SS      setup  30.52     30.66     -0.14       u_fitter.u_solver.u_mac.acc[55]$_DFFE_PP_/D
func   SS      hold   26.65     26.67     -0.02       u_warp.u_fetch.src_buffer[955]$_DFFE_PP_/SI
func   FF      setup  214.99    214.93    +0.06       u_output.not_full_q$_DFF_P_/D
func   FF      hold   8.37      8.38      -0.01       u_warp.u_load.look_mat[0][16]$_DFF_P_/SI
shift  SS      setup  838.67    838.66    +0.01       u_rst_sync.stage1$_DFF_P_/D
shift  SS      hold   26.65     26.67     -0.02       u_warp.u_fetch.src_buffer[955]$_DFFE_PP_/SI
shift  FF      setup  866.32    866.33    -0.00       u_rst_sync.stage1$_DFF_P_/D
shift  FF      hold   8.37      8.38      -0.01       u_warp.u_load.look_mat[0][16]$_DFF_P_/SI
=====  ======  =====  ========  ========  ==========  ===========================================  ====

A copy of the functional constraints without the eight derate lines failed all
four functional figures on the release 1.1 layout (setup +42.3 ps and hold
+9.8 ps at SS, +22.4 and +4.0 ps at FF); ``make handoff-check-try SDC=FILE``
runs the check on any copy. The check compares worst slacks only: a change that
moves no worst path, such as a lost exception on ``rst_n`` hold, passes it.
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
recovery left both it and ``u_detector.in_tag[1]`` in place. Sign-off picks
the nearest register at each corner on its own.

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
