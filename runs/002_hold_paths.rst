Hold paths after the tree
=========================

This run looked for the cause of the 10,005 hold buffers of the first pass on the same netlist
(commit aca4860), on a 224 x 224 um outline, with the inferred clock gates joined to ``scan_en``
and the flops and clock cells held LVT. The database was read right after the tree, before any
repair, with both corners loaded.

Cause
-----

Three groups of endpoints missed hold at FF, with a margin of 0:

================  ==========  ===========  ==========  ===========
Endpoint          FF count    FF worst     SS count    SS worst
================  ==========  ===========  ==========  ===========
SI of scan flops  1,273       -19.3 ps     73          -19.0 ps
SRAM input pins   1,147       -48.9 ps     509         -25.7 ps
D of flops        263         -20.5 ps     160         -22.9 ps
================  ==========  ===========  ==========  ===========

* Scan inputs. The chains were stitched by location, so neighbours in a chain often hang on
  different leaves, and often behind different clock gates. The tree is balanced at SS, and at FF
  a gated branch arrives up to 35 ps apart from an ungated one. A typical link ran from QN of
  ``u_frontend.u_load_near.spare_data[48]``, clocked at 147.6 ps, to SI of
  ``u_model_table.g_slot[0].mat_q[0][23]``, clocked at 181.1 ps, and missed by 11.1 ps. With
  ``scan_en`` held at 1 the same links are timed, so the misses show in both modes.
* SRAM inputs. The flow hung each SRAM clock pin on the leaf nearest to it, which arrived after
  the wrapper's registers (``u_feat1.u_macro/clk`` at 209.2 ps against 153.4 ps at
  ``u_feat1.wdata_q[39]``). Against the SRAM's 50 ps hold time that left -48.9 ps.
* Data inputs. These are mostly the input skid registers, fed from ports whose minimum input
  delay is 0 from the mean arrival, and short paths between gated and ungated branches.

Fix
---

* After the tree the chains are stitched again, leaf by leaf: leaves in a serpentine over their
  centres (bands of 20 um), the flops of a leaf by nearest neighbour. Neighbours then share their
  clock buffer, and only the hop from one leaf to the next sees skew. Chain wire grew from 31.8
  to 46.4 mm.
* Each SRAM clock gets a buffer of its own at its pin, fed from a buffer input of the ungated
  tree that arrives at least 30 ps ahead of the wrapper's earliest register at FF. Hanging the pin
  on an upper net directly, without the buffer, slowed other branches by up to 130 ps, because
  its 25 fF and the long wire sat on that net.
* The kit's delay cells (HB1xp67 to HB4xp67) are free for hold repair.
* The hold margin of repair went from 10 to 5 ps.

Results
-------

Hold buffers added after the tree, on this netlist:

=========================================================  ==================
Flow                                                       Hold buffers
=========================================================  ==================
First pass (200 x 200, margin 10)                          7,188
Leaf stitching and SRAM buffers, margin 10                 2,317
The same with delay cells free, margin 10                  1,163
The same with delay cells free, margin 5                   912
=========================================================  ==================

Before repair and with these fixes, the endpoints under a margin of 10 ps at FF were 1,017 D pins
(worst -29.6 ps), 455 SI pins (worst -22.1 ps) and no SRAM pin. The remaining SI misses sit at
the hops between leaves.

Unchecked: global route adds its own hold repair (about 1,000 buffers on the next run), which was
not broken down further.
