Interim pass on 224 x 224 um
============================

This pass checked the new tree, chain and SRAM clock steps end to end, and how the flow's own
timing compares with sign-off, while the warp evaluator was still being re-cut. The netlist was
synthesized at 04:43 UTC from the working RTL over commit c2fd155 (74,527 cells, MD5 of the
netlist 981cd1e66f98). The outline was 224 x 224 um, with the hold margin at 5 ps after the tree
and at global route.

The router finished clean. The flow's report on the extracted layout read +5.2 ps of setup at SS
and +3.3 ps of hold in both modes. Sign-off, run with ``--only slack,clocks`` on a copy of the
configuration that names this layout, read more on both:

==========================  ============  ============
Figure                      Flow          Sign-off
==========================  ============  ============
Setup slack, func, SS       +5.2 ps       +10.4 ps
Hold slack, worst           +3.3 ps       +8.0 ps (FF)
Clock latency, SS           about 300 ps  285 ps
Clock skew                  34 ps (tree)  31.4 ps
Port registers to the mean                11.9 ps
Clock slew at the pins                    30.2 ps
==========================  ============  ============

The floorplan check read 51.0% utilization (14,795 um2 over 29,025 um2) and passed its other
items, the new feed-point check included. The shift simulation returned the pattern on all 16
chains of this netlist (``SCAN PASS: 16 chains return 1511 bits each``), so the leaf-by-leaf chains
and the joined clock-gate test enables shift.

Two faults in the project's own checks came out on the way:

* The floorplan check widened supply stripes by half their width at their ends, which DEF does not
  do for special wires, and reported nine VSS straps on M9 as entering the notch by 37 nm. It now
  widens a stripe across its length only, and still fails when a stripe is moved 1 um into the
  notch.
* ``vt_share.py`` read no components from any DEF with a ``NONDEFAULTRULES`` section, because it
  split the file on semicolons. It now reads the COMPONENTS section alone, and still fails above
  its limit (2.02% SLVT against a limit of 1% on a doctored copy).

Unchecked: drc, lvs, power and the other sign-off groups, and equivalence of this netlist.
