Outline at RTL freeze
=====================

With the warp re-cut in (commit 6b4ddf0, 78,825 cells, netlist MD5 1b23c9baed71, then commit
a23c521, 78,895 cells, MD5 8ca05e3c9a77) the whole flow was run on square boxes of 226 to 230 um,
the notch kept at 0.40 W x 0.35 H, to bring routed utilization to 53%. Utilization is the floorplan
check's: standard cells with taps and ties, without fill and decap, over the L less the macros, their
2 um halos and the notch. The check fails above 53.0%.

Cause
-----

Cell area does not stay put as the box grows: a larger box brings longer wires, more repair
buffers and more upsizing, and the result moves by up to 400 um2 from one box to the next. The
spread is as large as the step that was sought, so the box was found by trial, not by formula.

On the first netlist the 226 um box also showed that a hold margin just under 0 on global routes
is too thin. Seven input ports (``s_axis_tdata`` into ``u_frontend.u_skid.spare_data``) missed hold
by up to 3.4 ps once extracted. Their registers sit behind a clock gate, 29.7 ps after the mean
arrival at FF, and the port's minimum input delay is 0. The margin on global routes went back up
to 3 ps, which costs about 1,700 padding buffers at route.

Tries
-----

=======  ======  =================  =========  ===========  ===========  ==========  ========
Netlist  Box um  Route hold margin  Cell area  Utilization  Setup, flow  Hold, flow  Overflow
=======  ======  =================  =========  ===========  ===========  ==========  ========
6b4ddf0  226     -0.001 ps          15,974     53.6%        +46.9 ps     -3.4 ps     not kept
6b4ddf0  226     3 ps               16,055     53.9%        +46.2 ps     +5.2 ps     not kept
6b4ddf0  227     3 ps               15,947     52.8%        +20.8 ps     +6.6 ps     3 edges
6b4ddf0  227.5   3 ps               16,082     52.9%        +22.8 ps     +7.5 ps     8 edges
6b4ddf0  228     3 ps               16,248     53.1%        +30.8 ps     +7.9 ps     8 edges
6b4ddf0  228.5   3 ps               15,848     51.5%        +19.1 ps     +5.3 ps     9 edges
6b4ddf0  229     3 ps               16,053     51.8%        +36.1 ps     +1.4 ps     8 edges
6b4ddf0  230     3 ps               15,876     50.6%        +24.0 ps     +8.1 ps     2 edges
a23c521  227     3 ps               16,026     53.1%        +27.2 ps     +1.3 ps     3 edges
a23c521  227.5   3 ps               16,124     53.1%        +27.1 ps     +8.6 ps     1 edge
a23c521  228     3 ps               16,244     53.1%        +30.1 ps     +8.8 ps     3 edges
a23c521  228.5   3 ps               16,172     52.5%        +24.0 ps     +3.6 ps     3 edges
a23c521  229     3 ps               16,053     51.8%        +20.8 ps     +5.9 ps     7 edges
=======  ======  =================  =========  ===========  ===========  ==========  ========

Setup and hold are the flow's own report on the extracted layout, func mode, worst of both corners.
Overflow counts the global router's gcell edges over their adjusted capacity (each had free tracks).
Every try routed with no router violations. Sign-off read the 229 um try of the first netlist at
+42.7 ps of setup and +5.4 ps of hold, where the flow read +36.1 and +1.4.

The 227 um box, chosen on the first netlist, came out at 53.1% on the second, which arrived while
that run was under way. The box chosen was 228.5 x 228.5 um: 52.5%, half a point under the
target and the closest to it that passes. The feed points in the sign-off configuration follow
the box: VDD at 12.5 + 50k um and VSS at 37.5 + 50k um in x and y, 21 and 14 points, none in the
notch, each on an M9 strap of its rail, as the floorplan check now confirms.

Unchecked: static IR drop on the new feed points (the ir check was not run).
