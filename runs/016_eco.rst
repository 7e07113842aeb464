Release 1.3: minimum-inlier ECO
===============================

The change of release 1.3 (the configuration field ``min_inliers``) went into release 1.2's routed
database as an ECO (plan, Functional ECO of release 1.3). Each trial below is one ``make eco`` on the
same start, the routed layout of run 015_release (DEF MD5 35467e01453c), followed by sign-off of the
ECO's configuration where it got that far. The final ``make eco`` took 65 s on 8 threads from the patched
copy's netlist to the GDS (the cones and repair points about 30 s, the four steps and the GDS about
35 s); the patched copy's synthesis takes 10 s more. Release 1.2's own synthesis and layout to GDS took 75 s (synthesis 10 s, six stages 52 s, GDS
13 s), so the ECO saves little time at this size; what it saves is the layout itself, since every start
cell keeps its place and all but 345 nets keep their wires. The ECO's sign-off takes about 27 minutes.

Trial 1: the changed registers' whole cones
-------------------------------------------

The cone of every changed register came in from the new netlist down to registers, ports and macros:
319 cells and 12 registers in, 75 cells out. Routed, the ECO read -146.1 ps at SS in the router's
extraction on 9 endpoints::

    u_fitter.state[3]/QN -> 18 new cells (x1 and x2 drives) -> u_fitter.inliers[7]/D   -146.1 ps

The synthesized logic had never been sized or placed for its wires, and setup repair could not mend it
without moving start cells. Cause: the cones re-implemented logic that release 1.2 already had, sized.

Trial 2: cones cut at nets of equal signature
---------------------------------------------

Nets were paired by their values over 4,096 random states of the shared registers, and the cones
stopped at paired nets: 21 cells and 12 registers in, 51 out, +9.8 ps after repair in the router's
extraction. Sign-off's equiv check then failed::

    fail registers: 15 of 24152 registers' next states differ from the synthesised netlist:
    u_fitter.inliers[0], u_fitter.inliers[1], u_fitter.inliers[2], u_fitter.inliers[3], ...

Equal signatures had hidden differences that uniform random states seldom reach (compares of small
counts). Fix: a third of the states mostly 0 and a third mostly 1, and every pair proved by SAT before
use. The same layout also broke the slew limit on 10 pins (0.346 ns against 0.32 at SS), where new loads
had gone onto the output of a hold buffer; pairs now prefer nets driven by logic, then buffers.

Trial 3: proved pairs
---------------------

With proved pairs, 95 cells and 12 registers came in. The router's extraction read -80.4 ps before
repair and -35.5 ps after it, on a path of release 1.2's own logic::

    u_fitter.state[0]/QN -> _114577_ (AND2x4, fanout 10 -> 17) -> _114578_ (INVx2, fanout 4 -> 11)
      -> ... -> u_fitter.u_solver.uop[1]/D                                             -35.5 ps

Seven new cells each loaded two state-decode nets. Repair also widened start cells, which moved their
neighbours (10 start cells moved, which the ECO does not allow). Fixes: repair points, so that release
1.2's logic drives the next state wherever it still can; a buffer of its own for a start net that would
take three or more new loads; start cells held during repair, with only their LVT twin (same footprint)
allowed afterwards.

Result
------

Five repair points (one behind ``inliers`` and ``status``, one at each ``state`` bit) bring in 100 cells
of logic and 22 buffers, with the 12 registers, and remove 21 cells. The routed ECO read -123.0 ps on 40
endpoints before repair and +3.5 ps after it (router's extraction), with 19 start cells taking their LVT
twin and no cell added by repair. Sign-off of ``signoff/gme_eco.toml`` in the working tree at commit
6dd79b9 (2026-12-26, 02:34 to 03:01):

=================================  =====================  =====================
Figure                             Release 1.2 (run 015)  Release 1.3 (ECO)
=================================  =====================  =====================
Setup slack, SS, func              +21.0 ps               +7.5 ps
Hold slack, SS / TT / FF           +20.5 / +15.4 / +8.5   +21.9 / +15.4 / +8.5
Setup slack, SS, shift             +778.0 ps              +778.0 ps
Synthesized cells, registers       75,281, 24,140         75,193, 24,152
Placed cells                       81,364                 81,477
Cell area (um2)                    14,934                 14,948
Wire length (um)                   570,466                571,380
Power at TT, workload              32.96 mW               32.96 mW
IR drop, worst rail                1.37%                  1.37%
Port skew                          16.5 ps                16.5 ps
Cells added / removed / resized    -                      134 / 21 / 19
Cells moved                        -                      0
Nets rerouted                      -                      345
Scan chains                        1,508 to 1,509 flops   1,508 to 1,521 flops
=================================  =====================  =====================

Of the 345 rerouted nets, 134 are new and 21 gone. Of the 190 start nets whose wires changed, 166 were
touched by the edits or the repair and 24 were moved by the router on its own, none of them a clock net
(``scripts/eco_moved_nets.py``).

The worst setup path is release 1.2's ``u_fitter.state[3]`` to ``u_fitter.u_solver.uop[1]``, whose
state decode now also feeds the new logic's buffers; it lost 13.5 ps. Every other check of the ECO's
configuration passed (frozen with its 33 ``except`` entries all matched, equiv 24,152 of 24,152
registers, gatesim on 11 runs, goals, drc, lvs, power, ir), but ``rtl`` failed and ``record`` had no row
yet:

    fail registers: 28 of 25232 registers' next states differ from the RTL: u_detector.u_fast.dark[0], ...
    note: 169 registers of the RTL have no partner: u_detector.u_fast.part[8], ...

The detector is not part of the change. The project's own equivalence check proved the ECO's netlist
equal to the patched RTL (``make eco-eqcheck``), and the other ECO checks passed: floorplan before
routing and at the end, scan shift of all 16 chains before routing and at the end, SLVT share (0%),
four-state reset simulation, port skew, the sequencer properties and the cycle comparison with release
1.2's RTL.

The ECO's hand-off check (``make eco-views``) then failed on hold at SS in both modes::

    func   SS      hold   19.96     21.91     -1.95       u_frontend.u_skid.spare_data[0]$_DFFE_PP_/D  FAIL: over 1.0 ps
    shift  SS      hold   19.96     21.91     -1.95       u_frontend.u_skid.spare_data[0]$_DFFE_PP_/D  FAIL: over 1.0 ps

The constraints name ``u_corr.wdata_q[6]`` as the reference register for both corners; at SS its early
arrival lies about 2 ps after the mean that sign-off uses. The frozen flow picks the register, so the
ECO keeps that pick; the item stands open in ``signoff/pending``. The check had first stopped because
it looked for the DEF by path in sign-off's inputs, where the ECO's views read a copy of it; it now
compares the content, and was seen to fail on a copy with one byte changed.

