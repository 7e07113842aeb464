Brezno-GME integration notes
============================

Brezno-GME is delivered as one flat hard macro. ``make views`` writes the views
that the core integrator receives into ``build/views``, from the finished layout
of ``make layout``. The figures below come from the sign-off run 008_release.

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
Liberty, because with several corners loaded the fast model takes the slow
clock-to-output delays. The models are written from ``constraints/gme_views.sdc``,
which is the functional mode without the driving cell on the inputs, so the
model's arcs from ``clk`` do not include the delay of a driver that the top
replaces with its own.

Note that the model writer leaves out path exceptions with ``-to``. The
maximum delay and the removed hold check from ``rst_n`` to the synchronizer are
therefore missing from the models, which time ``rst_n`` as an ordinary
synchronous input. At the top, ``rst_n`` must be constrained as an asynchronous
input with at most one clock period (889 ps) to the macro pin.

Outline and pins
----------------

The macro is an L inside a 228.5 x 228.5 um box. The notch in the northeast
(x 137.1 to 228.5, y 148.5 to 228.5) is left for the reference cache and holds
no cells, pins, wires or supply straps of ours. The LEF gives the full box as
its size. The abstract writer blocks every layer over the notch, so
``scripts/clip_lef_notch.py`` takes the notch, as the DEF's die area gives it,
out of every blockage, and fails if a pin lies there. The kit's technology LEF
has no OVERLAP layer, so the L itself is not drawn in the LEF, and the top must
allow the cache to overlap the macro's box in the notch.

=======================================  =====  =====  ===================
Pins                                     Edge   Layer  Position (um)
=======================================  =====  =====  ===================
``s_axis_tdata[255:0]``                  West   M4     y 5.0 to 127.4
``s_axis_tvalid``, ``s_axis_tlast``      West   M4     y 127.8 and 128.3
``s_axis_tready``                        West   M4     y 128.8
``rst_n``, ``scan_en``                   West   M4     y 129.2 and 129.7
``scan_in[15:0]``                        West   M4     y 130.2 to 137.1
``clk``                                  West   M4     y 114.2
``m_axis_tdata[63:0]``                   South  M5     x 147.8 to 189.2
``m_axis_tvalid``, ``m_axis_tlast``      South  M5     x 167.9 and 169.2
``m_axis_tready``                        South  M5     x 168.5
``scan_out[15:0]``                       South  M5     x 142.8 to 194.2
=======================================  =====  =====  ===================

Supply
------

``VDD`` and ``VSS`` are pins on the M9 straps, 1.6 um wide and alternating every
5 um across the L. The grid was judged with feed points on M9 under a bump array
of 50 um pitch for each rail, which gave 1.30% static drop at TT. A top that
feeds the straps more sparsely must judge the drop again. Signals inside the
macro use M1 to M7, and M8 and M9 carry only its grid.

Clock and port timing
---------------------

``clk`` drives the tree's root buffer next to its pin. The register insertion
delay is 287 to 319 ps at SS (mean 301 ps) and 169 to 196 ps at FF (mean 182
ps). Every port register lies within 30 ps of the mean arrival, and the port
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

With ideal input edges, as in the FF model, the worst hold slack from a
``scan_in`` pin is -1.1 ps against the minimum input delay of 0 ps. With the
driving cell of the functional constraints the same paths meet hold in sign-off.
The top must deliver ``scan_in`` at least 1.1 ps after the clock edge at FF.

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
