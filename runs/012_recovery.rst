Area and power recovery for release 1.1
=======================================

Trial layouts of 2026-12-25 that decided the recovery: synthesis settings, RTL changes, layout
changes, the rtl check's needs, a fault of the second scan stitch, and the new outline. Every layout
ran the whole flow to a routed, filled GDS on 8 threads (about two and a half minutes each), except
where noted; cell area and utilization are ``make check-floorplan-final``'s (standard cells and
taps), WNS the flow's setup at SS after routing.

Trials on the release 1.0 outline (228.5 x 228.5 um)
----------------------------------------------------

==================================================================  ======  =======  ======  =======
Trial                                                               Cells   um2      vs 1.0  WNS
==================================================================  ======  =======  ======  =======
Release 1.0 (run 011_release, commit 1ffa43d)                       95,297  16,085           +26.1
L0: 1.0 netlist, setup repaired in functional mode only             93,320  15,979   -0.7%   +35.0
L1: constant, equal and unread registers go (1.0 RTL)               87,646  15,089   -6.2%   +25.3
L3: and seven RTL changes (one since taken back)                    86,752  14,925   -7.2%   +18.0
L4: and global placement without its own buffering                  84,611  14,794   -8.0%   +30.4
L5: L4 at a placement density of 0.70 (not taken: no gain)          84,859  14,787   -8.1%   +24.1
Release RTL with 223 registers kept for the rtl check (6 threads)   85,367  14,904   -7.3%   +15.9
L8: release 1.1 netlist (packed sums, 235 registers kept)           86,423  15,057   -6.4%   +29.8
==================================================================  ======  =======  ======  =======

L0 to L4 were placed with 6 threads where they ran beside another layout; the trend, not the last
square micron, is what they decided. The synthesis counts of each setting are in doc/plan.rst
(Size).

Layout: setup repair in functional mode
  The tree stage of 1.0 repaired setup with ``scan_en`` free: 4,458 endpoints failed before repair,
  the worst ``scan_out[4]`` and then SE pins of clock gates and flops, and repair inserted 3,726
  buffers and resized 14,944 cells. Sign-off holds ``scan_en`` at 0 in func and at 1 in shift, whose
  clock is 4 ns, so no sign-off check times those paths. With the repair in functional mode, as
  placement already did, the tree stage of L1 found 9 failing endpoints and inserted no buffer.
  Alone (L0) it saved only 106 um2, because the 1.0 netlist's timing repair at placement and hold
  repair did most of the adding.

Layout: global placement without its own buffering
  Timing-driven global placement ran repair_design inside (+661 um2, then -307 um2) and kept about
  4,000 buffers. These sit mostly on the nets that drive many register pins and on the ``scan_en``
  tree. A plain global placement followed by the stage's own repair_design buffers the same nets
  with 1,500 cells: 170 um2 less, and setup at route came out 12 ps better (L3 against L4).

Synthesis: the rtl check and merged registers
  The first rtl check of a netlist whose equal registers had merged (L1's layout, ``signoff run
  --only rtl,equiv``, 823 s) failed 58 registers; 223 registers of the RTL had no partner, and every
  difference came through them. Those names went into ``tools/rtl_check_keep.txt`` (written by
  ``scripts/keep_list.py`` from the check's points) and synthesis keeps them under their names.
  The second check (1,104 s) failed 31 registers behind 42 without a partner. 36 of these were
  already listed, but under the flat index by which the check names an unpacked array's bits, which
  synthesis does not use; the model sum and carry arrays of both warp groups were packed (commit
  18bd691), as part_q was for 1.0. The third check then found 12 registers without a partner, now
  under the same names in both, which joined the list.

Scan stitch: a broken functional inverter
  The first layout on a smaller box failed both the rtl check (15,901 of 22,705 registers) and the
  project's equivalence check; sign-off's equiv check, the layout against the synthesized netlist,
  failed 11 registers (``u_detector.in_row[2]`` to ``[8]``, ``receiving``, two load-stage words).
  The placed netlist was equivalent to the RTL and the tree stage's was not. Probes after every
  command of the tree stage showed the input of the inverter that reads ``in_row[2]``'s QN moving
  to the QN of ``u_warp.u_hgroup.model_value[1][17]`` during the second scan stitch. Repair at
  placement had taken one chain's ``scan_out`` from that functional inverter through an inverter of
  its own; the stitch walked back from the port through every inverter, disconnected the
  functional one's input and tied it to the new chain tail. The walk now stops at a net with other
  loads (commit 60ac771). With the fix the layout's equivalence and the scan flush pass. A first
  guess, that repair's rebuilt logic cones did it, was tried (repair without pin swaps and logic
  rebuilds) and dropped: the probes put the fault in the stitch, and the area came back with the
  rebuilds.

Outline
-------

The L was sized from the routed cell area of the first try on the 1.0 outline (14,904 um2 at 48.4%),
with the free area measured as 0.86 W^2 less about 14,125 um2 for macros, halos and the notch:

===========  =========  ===========  ===========  =======  =====================================
Box (um)     Cells um2  Free um2     Utilization  WNS      Netlist
===========  =========  ===========  ===========  =======  =====================================
220.0        14,901     27,492       54.2%        +21.7    L1's (1.0 RTL), 6 threads
221.5        14,962     28,066       53.3%        +29.9    release RTL, 223 kept, before packing
222.25       14,959     28,356       52.8%        +0.2     the same
222.25       14,983     28,356       52.8%        +28.2    packed RTL, scan stitch fixed
222.25       15,052     28,356       53.1%        +22.0    packed RTL, 235 kept
222.75       15,054     28,559       52.7%        +23.0    release 1.1 netlist, taken
===========  =========  ===========  ===========  =======  =====================================

Repair moves the cell area by up to 70 um2 between runs of nearly the same netlist, so the box keeps
about half a point under the bound of 53.0%.
