Layout runs
===========

Each row is a layout run that decided something, with its record in this folder. WNS and TNS are
setup at SS in func mode, and hold WNS the worst of both corners and modes, from the flow's report
on the extracted layout, with sign-off's figure in parentheses where it ran. Overflow counts the
gcell edges over their adjusted capacity at the last global route, DRC the router's violations.
Cell area and utilization are the floorplan check's (standard cells with taps and ties over the L
less macros, halos and notch).

====================  ==========  ============================================  ==============================  =================  =======  ===============  ============  ===  ================  =============
Run                   Date        Commit or netlist                             Stage reached                   WNS                TNS      Hold WNS         Overflow      DRC  Cell area (um2)   Utilization
====================  ==========  ============================================  ==============================  =================  =======  ===============  ============  ===  ================  =============
001_first_pass        2026-12-25  aca4860, 74,443 cells                         routed GDS, 200 x 200           -0.2 ps            -0.2 ps  +9.5 ps          7 edges       0    15,399            76.0%
002_hold_paths        2026-12-25  aca4860, 74,443 cells                         tree, before repair, 224 x 224  n/a                n/a      -48.9 ps         n/a           n/a  n/a               n/a
003_interim_224       2026-12-25  working RTL over c2fd155, 74,527 cells        routed GDS, 224 x 224           +5.2 ps (+10.4)    0        +3.3 ps (+8.0)   5 edges       0    14,795            51.0%
004_working_warp_224  2026-12-25  working RTL over 4a32fdf, 76,742 cells        routed GDS, 224 x 224           +19.3 ps (+35.8)   0        +2.0 ps (+1.7)   3 edges       0    15,415            53.1%
005_outline           2026-12-25  6b4ddf0 and a23c521, 78,825 and 78,895 cells  13 routed GDS, 226 to 230       +19.1 to +46.9 ps  0        -3.4 to +8.8 ps  1 to 9 edges  0    15,848 to 16,248  50.6 to 53.9%
006_final             2026-12-25  a23c521 (HEAD a5aaf5c), 78,895 cells          routed GDS, 228.5 x 228.5       +24.0 ps (+28.8)   0        +3.6 ps (+7.8)   3 edges       0    16,172            52.5%
008_release           2026-12-25  362f515, clean clone, 78,895 cells            make signoff, GDS, views        +24.0 ps (+28.8)   0        +3.6 ps (+7.8)   3 edges       0    16,172            52.5%
011_release           2026-12-25  1ffa43d, clean clone, 79,166 cells            make signoff, GDS, views        +26.1 ps (+40.2)   0        +8.2 ps (+8.1)   6 edges       0    16,085            52.3%
012_recovery          2026-12-25  trials, 27a5cb9 to fb3dedf                    18 routed GDS, 220 to 228.5     +0.2 to +35.0 ps   0        +8.8 ps          2 to 9 edges  0    14,787 to 15,979  48.0 to 54.2%
013_release           2026-12-25  e7218bc, clean clone, 74,959 cells            make signoff, GDS, views        +23.0 ps (+30.7)   0        +8.8 ps (+8.4)   5 edges       0    15,054            52.7%
014_grade_833         2026-12-25  32b66b7 to 77a1f9b, 75,281 cells, 833 ps      1.1 at 833 ps; routed GDS       +12.3 ps (+21.0)   0        +9.0 ps (+8.5)   2 edges       0    15,077            52.8%
015_release           2026-12-25  0aabb31, clean clone, 75,281 cells            make signoff, GDS, views        +12.3 ps (+21.0)   0        +9.0 ps (+8.5)   2 edges       0    15,077            52.8%
016_eco               2026-12-26  6dd79b9, ECO of 015_release, 75,193 cells     ECO to GDS, views, sign-off     +3.5 ps (+7.5)     0        +9.0 ps (+8.5)   n/a           0    15,078            52.8%
017_release           2026-12-26  085b027, clean clone, 1.2 and its ECO         make signoff, both sign-offs     +3.5 ps (+7.5)     0        +9.0 ps (+8.5)   n/a           0    15,078            52.8%
018_release           2026-12-26  f297fe8, clean clone, 1.2 and its ECO         make signoff, both sign-offs     +3.5 ps (+7.5)     0        +9.0 ps (+8.5)   n/a           0    15,078            52.8%
019_lc                2026-12-26  fe2f783 to 9a0aa48, derivative, 75,193 cells  5 routed GDS, 234.5 to 234.9    +32.3 ps (+37.7)   0        +7.1 ps (+6.9)   3 edges       0    15,041            52.6%
020_release           2026-12-26  9a0aa48, clean clone, 1.2, ECO, derivative    make signoff, three sign-offs   +32.3 ps (+37.7)   0        +7.1 ps (+6.9)   3 edges       0    15,041            52.6%
021_r14               2026-12-26  f004bd6 to baa8fac, 1.4, 75,193 cells         routed GDS 222.75, sign-offs    +21.5 ps (+28.2)   0        +8.0 ps (+8.2)   1 edge        0    15,063            52.74%
022_release           2026-12-27  cb2a453, clean clone, 1.2, ECO, 2.0, 1.4      make signoff, four sign-offs    +21.5 ps (+28.2)   0        +8.0 ps (+8.2)   1 edge        0    15,063            52.74%
023_r15               2026-12-27  804706c to 453089f, 1.5, 75,110 cells         2 routed GDS 222.75, sign-offs  +13.7 ps (+13.7)   0        +8.8 ps (+8.3)   4 edges       0    15,051            52.70%
024_lc                2026-12-27  9173405 to a87c639, 2.0, 75,110 cells         routed GDS 234.7, sign-offs     +22.8 ps (+30.9)   0        +8.4 ps (+6.9)   11 edges      0    15,069            52.73%
====================  ==========  ============================================  ==============================  =================  =======  ===============  ============  ===  ================  =============
