Brezno-GME integration notes
============================

Brezno-GME is delivered as one flat hard macro. ``make views`` writes the views
that the core integrator receives into ``build/views``, from the finished layout
of ``make layout``. The figures below come from the sign-off run 011_release.

Views
-----

=================  ==============================================================
File               Contents
=================  ==============================================================
``gme.gds``        Merged layout, standard cells included, SRAMs as the kit's empty cells
``gme.lef``        Abstract: outline, pins, supply straps and routing blockages
``gme.v``          Final netlist, without fill
``gme.spef``       Parasitics of the routed layout (the kit's extraction rules)
``gme_func.sdc``   Functional constraints as signed off, written out flat
``gme_shift.sdc``  Scan shift constraints as signed off, written out flat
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

The macro is an L inside a 228.5 x 228.5 um box. The notch in the northeast
(x 137.1 to 228.5, y 148.5 to 228.5) is left for the reference cache and holds
no cells, pins, wires or supply straps of the macro. The LEF gives the full box
as its size. The top routes over the macro only on M8 and M9, so each layer from
M7 down is blocked whole over the L, less a clearance of 0.1 um round each pin.
M8 and M9 keep the drawn shapes, with the VDD and VSS pins on the M9 straps.
``scripts/clip_lef_notch.py`` builds these blockages from the writer's merged
and drawn abstracts, takes the notch, as the DEF's die area gives it, out of
every one, and fails if a pin lies there. In run 011_release the abstract holds
1,296 blockage rectangles (96,097 in run 008, before this change). ``make views``
reads it back in a fresh session with the kit's technology LEF alone, and fails
if its size, pins, pin layers or shapes differ from the layout, or if a pin or
blockage lies in the notch. The kit's technology LEF has no OVERLAP layer, so the L itself is not
drawn in the LEF, and the top must allow the cache to overlap the macro's box in
the notch.

=======================================  =====  =====  ===================
Pins                                     Edge   Layer  Position (um)
=======================================  =====  =====  ===================
``s_axis_tdata[255:0]``                  West   M4     y 5.0 to 127.4
``s_axis_tvalid``, ``s_axis_tlast``      West   M4     y 127.8 and 128.3
``s_axis_tready``                        West   M4     y 128.8
``rst_n``, ``scan_en``                   West   M4     y 129.2 and 129.7
``scan_in[15:0]``                        West   M4     y 130.2 to 137.1
``clk``                                  West   M4     y 114.3
``m_axis_tdata[63:0]``                   South  M5     x 147.9 to 189.2
``m_axis_tvalid``, ``m_axis_tlast``      South  M5     x 167.9 and 169.2
``m_axis_tready``                        South  M5     x 168.5
``scan_out[15:0]``                       South  M5     x 142.8 to 194.2
=======================================  =====  =====  ===================

Supply
------

``VDD`` and ``VSS`` are pins on the M9 straps, 1.6 um wide and alternating every
5 um across the L. The grid was judged with feed points on M9 under a bump array
of 50 um pitch for each rail, which gave 1.37% (9.6 mV) static drop at TT. A top that
feeds the straps more sparsely must judge the drop again. Signals inside the
macro use M1 to M7, and M8 and M9 carry only its grid.

Power
-----

Power at TT on the bench's workload run (50.2 us at 889 ps, activity of the
final netlist, parasitics of the routed layout):

===================================  =========
Part                                 Power
===================================  =========
Total                                33.0 mW
SRAMs (specified figures)            14.55 mW
Clock tree and clock gates           5.88 mW
Registers                            9.36 mW
Combinational logic                  3.20 mW
Leakage (included above)             0.098 mW
===================================  =========

The SRAMs count the specified 3.0 mW for each 256x256, 2.0 mW for each 256x128
and 1.5 mW for the 256x64, because their Liberty holds only placeholder power.

Clock and port timing
---------------------

``clk`` drives the tree's root buffer next to its pin. The register insertion
delay, midway between early and late arrival, is 281 to 312 ps at SS (mean 294
ps) and 167 to 192 ps at FF (mean 178 ps), so the top's tree must reach the
``clk`` pin that much earlier than its own registers. Every port register lies within 30 ps of the mean arrival, and the port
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
are from ``make views`` in run 011_release.

The block's port delays count from the register nearest the mean clock arrival.
The model has no registers, so in its top the same constraints count from the
clock edge at the port. Its input slacks then read larger in setup by that
register's late latency and smaller in hold by its early latency (306.4 and
262.6 ps at SS, 184.5 and 161.9 ps at FF). The table gives the model's input
slacks from the same register, and the report also lists them as run.

===============================  ================  ========  ========  ========  ========
Ports                            Check (ps)        SS block  SS model  FF block  FF model
===============================  ================  ========  ========  ========  ========
``s_axis_tdata``, tvalid, tlast  setup slack       132.43    132.43    287.72    287.72
``s_axis_tdata``, tvalid, tlast  hold slack        23.22     23.21     6.83      6.83
``m_axis_tready``                setup slack       94.85     94.85     210.69    210.69
``m_axis_tready``                hold slack        74.48     74.48     39.71     39.71
``scan_in``                      setup slack       201.29    201.29    360.08    360.08
``scan_in``                      hold slack        48.12     48.11     20.41     20.41
``rst_n``                        setup slack       834.74    untimed   865.30    untimed
``scan_en``                      setup and hold    untimed   untimed   untimed   untimed
``s_axis_tready``                latest arrival    530.19    530.34    289.34    289.47
``s_axis_tready``                earliest arrival  454.33    453.99    251.78    251.57
``m_axis_tdata``, tvalid, tlast  latest arrival    557.98    558.15    309.71    309.81
``m_axis_tdata``, tvalid, tlast  earliest arrival  434.61    434.52    249.50    249.32
``scan_out``                     latest arrival    657.37    657.78    366.44    366.66
``scan_out``                     earliest arrival  432.19    432.12    246.91    246.79
``clk``, register to register    minimum period    862.88    862.88    476.92    476.92
``clk``, tree to all sinks       latency, min      153.08    161.13    96.11     101.17
``clk``, tree to all sinks       latency, max      323.62    308.21    199.88    190.36
``clk``, tree without derate     latency, min      161.13    161.13    101.17    101.17
``clk``, tree without derate     latency, max      308.21    308.21    190.36    190.36
``clk``, flops only              latency, min      251.40    --        150.10    --
``clk``, flops only              latency, max      323.62    --        199.88    --
===============================  ================  ========  ========  ========  ========

Every slack, arrival and period agrees within 0.5 ps, which is taken to be the
interpolation in the model's tables. The differences over 1 ps are these:

* The model carries the tree's latency as its clock pin's internal latency, to
  every sink, and writes it without the derate of 5% on cells and wires that
  ``constraints/gme_derate.sdc`` applies. The block's latency with the derate is
  therefore 5% longer at the late end and 5% shorter at the early end. Without
  the derate both agree. The minimum is at the SRAMs' clock pins, which the
  tree reaches 54 ps (FF) to 98 ps (SS) before the first flop. The flops' own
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

Scan and reset
--------------

There are 16 chains of 1,599 or 1,600 flops, from ``scan_in[i]`` to
``scan_out[i]``, shifted with ``scan_en`` high and the clock gates open through
their test enables. The scan flops have only an inverting output, so a chain
inverts at every stage. ``rst_n`` is active low and must stay asserted for at
least 16 clock cycles. The macro clears ``s_axis_tready`` at the third clock
edge after assertion, as ``doc/interface.rst`` describes.

Estimates
---------

The SRAMs have only a typical Liberty view, which sign-off derates by 10% at
every corner, and their power is the specified figure rather than a
characterized one. The timing models and the power figures carry both estimates.
