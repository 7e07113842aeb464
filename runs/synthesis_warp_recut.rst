Warp evaluator re-cut for timing
================================

The first placement of the whole design missed 889 ps at SS by 46 ps, and every one of the worst
paths lay in the warp evaluator's lanes: the coefficient times sample products and their first
additions sat in one stage, built by synthesis as chains of full adders and majority cells
(17 cells, 866 ps of arrival). Synthesis of the unbuffered netlist also showed the filter-table
lookup behind the offset computation at -189 ps.

Synthesis builds plain adders as ripple chains at about 60 ps a bit at SS, so every warp stage that
held a carry-propagate add behind other logic was re-cut: carry-save product trees with the final
add split over two registers, a split offset accumulator with registered copies for each tap, and
the wide setup and gain sums split over spare steps. The block rate stays at 64 cycles.

Lines from the unbuffered report of the whole design (``make synth``), worst warp path per unit:

========  ===========================  ===========
Unit      Before (ps)                  After (ps)
========  ===========================  ===========
u_load    -99.5                        -5.2
u_seq     -87.2                        +23.7
u_vgroup  -71.1                        -15.7
u_hgroup  -70.8 (-169.6 in a rerun)    +13.6
u_out     -62.2                        +50.2
u_fetch   above +60                    +33.9
========  ===========================  ===========

Synthesized alone, the unit met 829 ps before and 640 ps after, by the synthesis estimate. It grew
from 36,035 to 40,267 cells and from 9,469 to 12,635 registers at H_LANES = 2. The bench still
passes all nine runs, at 65.7 cycles a block (65.3 before). The worst 20 paths of the whole design
now lie in the fitter (-72 ps unbuffered), left to layout repair; the figures move by 30 ps or more
between runs of the same RTL, so they rank paths rather than predict placed slack.
