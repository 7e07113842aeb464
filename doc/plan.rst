Brezno-GME plan
===============

Brezno-GME is the AV1 global motion estimator of one encoder core. It finds
corners on decimated luma, matches them against the previous frame, fits an
affine model, and scores candidate models by warping 8x8 blocks with the AV1
shear filter. It is one flat hard macro on ASAP7 with about 75,000 cells and
six SRAMs, in two speed grades: closed at 889 ps (1.125 GHz) in release 1.1
(commit e7218bc) and at 833 ps (1.2 GHz) in release 1.2. What is seen at the
ports is specified in the interface notes (Brezno-GME interface). This note gives the structure, the memories, the unit
interfaces, the throughput, the floorplan, clocking, reset, scan, power and the
timing budget.

Data flow
---------

Work enters on the west edge and results leave on the south edge.

* The front end decodes each packet, keeps two configuration banks, and steers
  luma rows to the detector and superblock, window and frame-end packets to the
  warp evaluator.
* The detector runs a FAST-style corner test with non-maximum suppression at one
  sample a cycle and writes up to 256 feature records a frame.
* The matcher compares each current feature with the previous frame's features
  in the search radius, one pair a cycle, and writes up to 256 correspondences.
* The fitter scores random three-point affine hypotheses, refits up to three
  times by least squares and writes model entry 0.
* The warp evaluator applies one model to one superblock per pass, 8x8 block by
  block, and reports each block's squared error and each frame's rate gain.
* The output unit sends whole packets from three sources onto the 64-bit stream.

Memories
--------

========  ================  ==============  ==========================================  =====================
Instance  Macro             Size (um)       Contents                                    Users
========  ================  ==============  ==========================================  =====================
u_lb      fakeram_256x128   16.72 x 84      six luma rows (words 0-179), pending        detector
                                            candidates (180-243)
u_feat0   fakeram7_256x256  33.25 x 84      256 feature records, even frames            detector, matcher
u_feat1   fakeram7_256x256  33.25 x 84      256 feature records, odd frames             detector, matcher
u_corr    fakeram_256x64    16.72 x 42      256 correspondences                         matcher, fitter
u_src     fakeram_256x128   16.72 x 84      64x64 source, 4 words a row                 warp evaluator
u_ref     fakeram7_256x256  33.25 x 84      80x80 window, 3 words a row (0-239),        warp evaluator
                                            translational errors (240-255)
========  ================  ==============  ==========================================  =====================

All six are single-port and read one cycle after the address with 218 ps
access. Each wrapper registers address, write data and enables at the macro pins
and registers the read data at the pin edge, so a read returns three cycles after
the request. The macros have only a typical timing view, so they are timed with a
10% derate, and figures that rest on them are estimates. The kit's fakeram
Liberty carries placeholder power, so the flow and sign-off read run-time copies
without power groups (``scripts/strip_sram_power.py``), and each SRAM counts
exactly its specified power.

The detector's single port has 16 accesses per 16 samples: six row reads, one
row write, up to four candidate writes and four survivor reads, hence the cap of
two stored corners a 16-sample word. A pending candidate takes two words
(x, score and a 196-bit patch), and two rows of 16 candidates take 64 words.

Unit interfaces
---------------

Every unit is one module with its sub-modules, clocked by ``clk`` and reset by
its own registered copy of the synchronized reset (``rst``, active high,
synchronous). Control state resets, datapath registers do not. Each unit takes
``scan_en`` for the test enable of its clock gates. Streams between units are
valid/ready handshakes with the AXI4-Stream rule (a beat moves when both are
high). All SRAM ports go through the wrappers, whose read data is valid three
cycles after the request (``rvalid`` marks it).

Configuration banks (``gme_pkg::cfg_t``) are held in the front end and exported
as ``cfg_bank[0:1]``. A unit selects the bank by bit 0 of its frame tag and
reads the fields directly, which is safe because a bank is written only while
free.

``gme_pkg::cfg_t`` (packed, most significant first): ``valid``, ``tag[7:0]``,
``width[8:0]``, ``height[8:0]``, ``fast_t[7:0]``, ``radius[5:0]``,
``ratio[4:0]``, ``max_sad[9:0]``, ``seed[31:0]``, ``hyps[6:0]``,
``thr[11:0]``, ``refits[1:0]``, ``w_dist[7:0]``, ``model_cost[31:0]``.

Top (``gme``)
~~~~~~~~~~~~~

Holds the reset synchronizer ``u_rst_sync``, one reset flop per unit, the six
SRAM wrappers (``u_lb``, ``u_feat0``, ``u_feat1``, ``u_corr``, ``u_src``,
``u_ref``), the feature and correspondence SRAM port multiplexers, and the
units ``u_frontend``, ``u_detector``, ``u_matcher``, ``u_fitter``,
``u_model_table``, ``u_warp`` and ``u_output``. ``scan_out`` is tied low in the
RTL. The feature SRAMs are driven by the detector while ``det_busy`` is high
(writes to the SRAM named by ``mat_wr_sel``) and by the matcher otherwise. The
correspondence SRAM is driven by the matcher while ``mat_busy`` is high and by
the fitter otherwise.

Front end (``gme_frontend``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================  ===  =====================================================
Signal                      Dir  Meaning
==========================  ===  =====================================================
``s_axis_*``                     the input stream; ``s_axis_tready`` is a flop
``rst_early``               in   synchronizer output, clears ``s_axis_tready`` at once
``cfg_bank[0:1]``           out  configuration banks
``luma_valid``              out  one luma sample
``luma_sample[7:0]``        out
``luma_first``              out  with the first sample of row 0
``luma_tag[7:0]``           out  valid with ``luma_first``
``luma_ready``              in   detector takes the sample
``luma_abort``              out  pulse: the frame in progress is aborted
``frame_path_busy``         in   detector, matcher or fitter busy (holds row 0)
``luma_ended[1:0]``         out  by bank: the bank's frame has all its luma rows
``wp_valid``                out  load stream to the warp evaluator
``wp_kind[2:0]``            out  1 SOURCE header, 2 SOURCE data, 3 WINDOW header,
                                 4 WINDOW data, 5 FRAME_END, 6 cancel (short packet)
``wp_beat[7:0]``            out  data beat index within the packet
``wp_data[255:0]``          out  the beat as received
``wp_ready``                in
``frame_end_done``          in   pulse: the warp evaluator finished a FRAME_END
``frame_end_tag[7:0]``      in
``host_model_we``           out  MODEL packet into entry 1
``host_model_tag[7:0]``     out
``host_model_mat[0:5]``     out  32-bit each
``bank_take[1:0]``          out  pulse: a CONFIG takes the bank (empties its entries)
``status_valid/data/last``  out  STATUS packets to the output unit
``status_ready``            in
==========================  ===  =====================================================

The load stream has two pipeline stages (``u_load_near`` and ``u_load_far``),
each holding two beats with a registered ready, so no ready path crosses the die
in one cycle and the stream still moves a beat every cycle. The warp evaluator
samples the model table and ``luma_ended`` when it accepts a WINDOW header,
which may still sit in that pipe. Host model writes and every change of
``luma_ended`` therefore wait until the pipe is empty, so a pass always sees the
state at its header's place in the input order.

Detector (``gme_detector``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Takes the luma samples and ``luma_abort``, owns the ``u_lb`` port
(``lb_req``, ``lb_we``, ``lb_addr``, ``lb_wdata``, ``lb_rvalid``,
``lb_rdata``), writes records through ``feat_req``, ``feat_addr``,
``feat_wdata`` (always writes), and reports ``det_busy`` and, with the pulse
``det_done``, ``det_tag``, ``det_count[8:0]`` and ``det_aborted``.

Matcher (``gme_matcher``)
~~~~~~~~~~~~~~~~~~~~~~~~~

Starts on ``det_done``. Keeps the record of the previous frame (exists, count)
and the role of the feature SRAMs (``mat_wr_sel``: the SRAM the detector writes
in the next frame, toggled after each frame). Reads both feature SRAMs through
``feat0_req``, ``feat0_addr``, ``feat1_req``, ``feat1_addr`` with their
``rvalid`` and ``rdata``, writes ``u_corr`` through ``corr_req``,
``corr_we``, ``corr_addr``, ``corr_wdata``. Reports ``mat_busy`` and, with the
pulse ``mat_done``, ``mat_tag``, ``mat_feat_count``, ``mat_corr_count`` and
``mat_status[1:0]`` (0 normal, 3 aborted).

Fitter (``gme_fitter``)
~~~~~~~~~~~~~~~~~~~~~~~

Starts on ``mat_done``. Reads ``u_corr`` through ``corr_req`` and
``corr_addr``. Reads its bank. Reports ``fit_busy``. On finishing, writes model
entry 0 (``fit_model_we``, ``fit_model_tag``, ``fit_model_valid``,
``fit_model_mat[0:5]``) and sends the MODEL packet (``model_valid``,
``model_data[63:0]``, ``model_last``, ``model_ready``).

Model table (``gme_model_table``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four entries (bank x entry), each with ``filled``, ``valid``, ``tag`` and six
parameters. Written by the fitter (entry 0) and the front end (entry 1),
emptied by ``bank_take``. ``frame_open[1:0]`` empties entry 0 of a bank when a
new luma frame's first sample is taken, so a frame sent again with the same tag
never finds the earlier frame's model. Read by the warp evaluator with ``rd_tag`` and
``rd_entry``, giving ``rd_filled`` (written for that tag), ``rd_valid`` and
``rd_mat[0:5]`` in the same cycle.

Warp evaluator (``gme_warp``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Takes the load stream, owns the ``u_src`` and ``u_ref`` ports, reads the model
table, ``cfg_bank`` and ``luma_ended``, and sends BLOCK, PASS and GAIN packets
through its own two-beat result buffer (``warp_valid``, ``warp_data[63:0]``,
``warp_last``, ``warp_ready``). The result buffer's registered not-full is the
evaluator's stall. Reports ``frame_end_done`` and ``frame_end_tag``.

Output (``gme_output``)
~~~~~~~~~~~~~~~~~~~~~~~

Arbitrates whole packets from the three sources (front end status, fitter model,
warp evaluator) round robin onto a two-beat skid buffer, which feeds the output
register at the pins. ``m_axis_tready`` drives only the output register's load
enable and the skid buffer's read side. ``rst_early`` clears ``m_axis_tvalid``
at once.

Throughput
----------

A block takes the greater of 120 cycles over ``H_LANES`` and 64 over
``V_LANES``. The horizontal pass filters 15 rows of 8 outputs, one 8-tap output
a cycle per lane, and the vertical pass 8 rows of 8. With ``H_LANES`` = 2 and
``V_LANES`` = 1 a block takes max(60, 64) = 64 cycles. One lane gives 120 cycles
and can't meet the target, and three lanes give 40 (``V_LANES`` = 2,
max(40, 32)).

The target is 70 cycles a block over 600 blocks with the output ready held high,
and 72 with it low on a random 10% of cycles, superblock loads included, measured
from the first SOURCE header beat to the last BLOCK packet. A
superblock needs 136 source beats (256 writes into the 128-bit ``u_src`` plus 8
error words) and a 240-beat window for each model. If loads waited for compute,
two models a superblock would cost (256 + 8 + 2 x 240 + 2 x 4096) / 128 = 69.8
cycles a block, and one model (256 + 8 + 240 + 4096) / 64 = 71.9. So loads
overlap evaluation:

* The next window is written row by row behind the read front of the current
  pass, and the next superblock's source behind the last pass's source reads.
* A row scoreboard stops a write to window row w while a block of an earlier pass
  still needs it, and holds each block until every window and source row that it
  reads has been written for its own pass.
* For any legal global-motion model the rows that a block row reads move down
  monotonically from one block row to the next (mat5 is at least 0.875), and
  within a block row the extremes lie at the end blocks (the projection is linear
  in x). One watermark per block row is therefore enough.
* SRAM reads win over load writes. A block reads at most 30 window words in its
  64 cycles, which leaves 34 for writes, so a 240-beat window is written within
  about eight blocks.

Both runs are expected to take 65 to 67 cycles a block, because one result beat
every 64 cycles rarely fills the result buffer.

Frame rate
~~~~~~~~~~

A 2160p frame is 480 x 270 decimated luma samples, so it holds 129,600 blocks of
8x8, and two candidate models take 259,200 block passes. The bench measures
65.7 cycles a block with two models a superblock, output ready held high or low
on 10% of cycles (runs ``workload`` and ``backpressure``). The fitter's start-up,
from the last luma beat of a frame to its model packet, is 7,051 cycles in the
workload run and 47,041 at most in any run (the dense 480-wide pair at the
256-feature limit in ``frames``). Its worst case, with the output ready, follows
from the RTL: 65 cycles to bring the last beat through the input buffer and the
luma register, 16 (W/16 + 3) + 1 = 529 for the detector's last groups at W = 480,
256 x (256 + 4) + 11 = 66,571 for the matcher with each of 256 features inside
the radius of each of 256 previous ones, and 64 (N + 202) + 3 (N + 259) + N + 17 =
31,130 for the fitter with N = 256 pairs, 64 hypotheses and three refits, no
exit taken, which is 98,295 in all (a 480 x 270 case built to it gives exactly
that in the simulator, run 023_r15). It is counted once per frame, as if the next
frame's luma did not overlap the current frame's superblocks, although the host
rules allow it:

=====================================  ===============
Frame at 2160p, two models             Cycles
=====================================  ===============
259,200 block passes at 65.7 cycles    17,029,440
Fitter start-up, worst case            98,295
Total                                  17,127,735
At 60 frames a second, 1.125 GHz       18,750,000 available
At 60 frames a second, 833 ps          20,008,003 available
=====================================  ===============

At 1.125 GHz (889 ps, release 1.1) that is 15.22 ms a frame, or 65.7 frames a
second, 9% above 60. At 833 ps (1.2 GHz, release 1.2) the same cycles take
14.27 ms, or 70.1 frames a second, 17% above 60; the cycle counts do not change
with the period, since the RTL and the bench are those of release 1.1.

The detector takes one sample a cycle, 129,600 cycles a frame, and the luma rows
are 4,050 input beats, both small beside the block passes.

Size
----

The plan started from about 54,000 cells. Synthesis of the release 1.1 RTL at
``H_LANES`` = 2 gives 74,959 standard cells, 24,140 of them registers, and
12,432 um2 of standard cells (``make synth``; release 1.0: 79,160 cells, 25,588
registers, 13,118 um2). At 833 ps (release 1.2) the same RTL gives 75,281 cells
with the same registers. The table gives each unit's share from a build that
keeps the modules for counting (``make synth-units``, optimised across the
module borders as the flat build is; it keeps 340 registers fewer than the
flat build, whose list of registers kept by name applies to it only in part). The SRAM wrappers are counted with their pin-edge registers, and
the SRAMs themselves are six of their cells.

=======================  =======================  ======  =========  ==========  =========
Module                   Instances                Cells   Registers  Area (um2)  Registers
                                                                                 in 1.0
=======================  =======================  ======  =========  ==========  =========
``gme_warp``             u_warp                   34,869  11,457     5,968       12,635
``gme_detector``         u_detector               13,080  4,450      2,161       4,569
``gme_fitter``           u_fitter                 11,561  2,342      1,728       2,360
``gme_frontend``         u_frontend               5,005   2,125      884         2,191
``gme_matcher``          u_matcher                3,282   697        477         955
``gme_sram_256x256``     u_feat0, u_feat1, u_ref  2,347   1,431      8,738       1,491
``gme_sram_256x128``     u_lb, u_src              1,652   538        3,027       538
``gme_model_table``      u_model_table            620     452        148         520
``gme_output``           u_output                 535     207        100         207
``gme_sram_256x64``      u_corr                   228     95         725         113
``gme_sync``, top level  u_rst_sync               1,252   6          76          9
Total                                             74,431  23,800     24,030      25,588
=======================  =======================  ======  =========  ==========  =========

The plan had no count by unit, so the table shows only where the cells went. A
third of them are registers, one cell each. The warp evaluator holds half of
all registers: the transpose buffer between the horizontal and vertical lanes
and the pipeline of the horizontal group, the fetch unit's source and window
words, the sequencer's geometry and pass state and the load setup. The lanes'
carry-save trees take one full-adder cell for each bit of each adder. The SRAM
wrappers keep 256-bit write and read data at the pins. Nothing was added or
left out to reach a size.

Where the area goes (release 1.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 (commit 1ffa43d) has 25,588 registers and 90,216 placed cells, and
``make check-floorplan-final`` reads 16,085 um2 of standard cells and taps. The
tables below come from the release 1.0 RTL and layout, counted at commit
27a5cb9 (``make synth-settings`` and ``make layout-cells``; on a later RTL the
same targets count that RTL). The expected savings are estimates from the
synthesis counts and the 1.0 layout logs. They were set down while the first
trial layouts of the recovery were running, before any of them was judged; the
measured savings are in Recovery below.

Registers by unit and kind (``make synth-settings``, register_kinds.rpt). The
first three kinds come from the register records of two syntheses of the same
RTL, one that keeps every register (1.0) and one that lets constant and equal
ones go: constant from reset on, equal to another, and never read (565 of these
were already removed in 1.0). The kept registers are sorted by where they sit
(SRAM wrapper pin registers) and by their RTL name: storage (line, block and
transpose buffers, tables, queues, stream registers), pipeline stages of the
datapath (carry-save halves, partial products, delayed operands), and state and
control. The name patterns are in the script and are a reading of the RTL, not
a timing proof.

===============  ========  ======  ======  ======  ========  ========  ========  =======  ========
Unit             Constant  Equal   Never   SRAM    Storage   Pipeline  State,    Total    Expected
                                   read    pins              stages    control            saving
===============  ========  ======  ======  ======  ========  ========  ========  =======  ========
u_frontend       34        22      2       0       1,948     0         187       2,193    56
u_detector       41        74      4       0       3,716     453       281       4,569    119
u_matcher        4         13      0       0       83        478       377       955      17
u_fitter         14        4       0       0       543       1,418     381       2,360    18
u_model_table    48        18      288     0       454       0         0         808      66
u_warp           470       482     322     0       6,853     3,261     1,410     12,798   1,111
u_output         0         0       0       0       197       0         10        207      0
SRAM wrappers    78        0       112     2,064   0         0         0         2,254    78
top level        0         6       0       0       0         0         3         9        6
Total            689       619     728     2,064   13,794    5,610     2,649     26,153   1,471
===============  ========  ======  ======  ======  ========  ========  ========  =======  ========

The expected saving is every constant and equal register and the never-read
ones that 1.0 still kept (163); 565 never-read registers were already gone. The
wrapper pin registers set the three-cycle read of every SRAM port and stay;
storage, pipeline stages and state stay unless the RTL shows one that neither
the function nor a timing report needs (see Recovery).

Cost of each synthesis setting, each relaxed alone from 1.0's settings
(``make synth-settings``, settings.rpt; counted, not laid out; standard cells
only, the six SRAMs apart):

==============================================  ======  ========  =========  =====
Build                                           Cells   Std um2   Registers  Gates
==============================================  ======  ========  =========  =====
1.0: keep policy, every register kept,          79,160  13,117.7  25,588     1,120
same polarity, gates from 16 bits
set_keep_registers dropped (this release)       75,141  12,447.4  24,117     1,073
policy free as well                             74,822  12,383.2  24,058     1,072
same polarity dropped                           79,160  13,117.7  25,588     1,120
gates from 8 bits                               79,220  13,321.4  25,588     2,264
gates from 4 bits                               79,299  13,380.8  25,588     2,597
gate floor left to cost and drive               79,055  13,366.1  25,588     2,611
==============================================  ======  ========  =========  =====

Keeping every register costs 1,471 registers, 4,019 cells and 670 um2. The free
policy saves 59 registers more, but it names registers as it likes, and the rtl
check's pairing has already failed once on names (run 011_release), so the keep
policy stays. Same polarity costs nothing here. A lower gate floor adds gates
faster than it removes multiplexers: 8 bits gives 1,144 more gates for 204 um2
more. The 1.0 tree report (run 011_release, tree stage) shows why the floor
stays at 16 as well: leaves aim at 37.5 ps of slew and drive up to 64 pins,
most leaf nets hold 14 to 16 sinks, the tree reaches the gates 163 ps before
its last register, and a gated net of ten registers or fewer gets no tree at
all, which the clock checks of sign-off fail. More, smaller gates would each
take that early arrival onto their enable path and leave short nets to mend by
hand.

Cells that layout adds (``make layout-cells`` on the 1.0 layout, run
011_release):

======================  =======  =========  ==================================================
Kind                    Cells    um2        Expected saving (um2)
======================  =======  =========  ==================================================
Synthesized registers   25,588   9,331.2    536: 1,471 registers at 0.365 um2 (7,462.6 um2 at
                                            synthesis)
Synthesized logic       52,899   5,657.2    240: the logic of the removed registers
Timing repair           7,625    602.9      120: the tree stage repaired setup with scan_en
                                            free, 4,458 endpoints, most of them SE pins and
                                            shift links that sign-off never times at 889 ps
Hold buffers            2,934    176.4      40: fewer registers and scan links
Clock tree              797      144.8      5
Taps and end caps       5,081    148.2      0 on the same outline
Port buffers            353      22.6       0: one a port
Design-rule repair      20       1.6        0
Total                   95,297   16,084.8   about 940 (5.8%)
======================  =======  =========  ==================================================

The savings that the tables justify come to about 6% of routed cell area, short
of the 10% that this release aims at. The rest has to come from the RTL
(Recovery).

Recovery (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~

Every saving that the tables justify went into the trial layouts of run
012_recovery, each routed on the 1.0 outline (228.5 x 228.5 um) and measured by
``make check-floorplan-final`` (standard cells and taps):

======================================================  ======  =======  ======
Trial                                                   Cells   um2      vs 1.0
======================================================  ======  =======  ======
Release 1.0 (run 011_release)                           95,297  16,085
1.0 netlist; setup repaired in functional mode only     93,320  15,979   -0.7%
Constant, equal and unread registers go (1.0 RTL)       87,646  15,089   -6.2%
and the RTL changes (with the delta stage change)       86,752  14,925   -7.2%
and global placement without its own buffering          84,611  14,794   -8.0%
the same at a placement density of 0.70                 84,859  14,787   -8.1%
1.1 RTL, 223 registers kept by name, 6 threads          85,367  14,904   -7.3%
Release 1.1 netlist (packed sums, 235 kept)             86,423  15,057   -6.4%
======================================================  ======  =======  ======

Three attempts of different kinds, each founded on a report, were made:

- Synthesis. Constant, equal and unread registers go (1,471 in 1.0's RTL). The
  first rtl check of such a netlist (run 012_recovery) failed 58 registers
  behind 223 that it could not pair once merged, so those 223 keep their names
  (``tools/rtl_check_keep.txt``, written from the check's points by
  ``scripts/keep_list.py``); after two more checks, and the model sum and carry
  arrays of the warp groups packed so that their bits have one name, the list
  holds 235 and the check passes. The other registers still go.
- RTL. Seven candidates were found and tested against 1.0 with a per-cycle
  trace of every output on every bench run; four changes (345 registers) were
  kept: the front end's spare luma register, the widths of the warp output's
  shifted error words, the one-entry horizontal block queue and the matcher's
  copies of values that hold until read. A fifth, which took the delta row step
  of the vertical group from the broadcast without its two stages, matched 1.0
  at every port but changed the shear-parameter pipeline, and was taken back.
  The big stores (transpose buffer, source halves, load-stage and skid spares,
  row buffer, order queue) all fill in the bench runs and stay.
- Layout. Setup repair at the tree and route stages ran with ``scan_en`` free
  and timed SE pins and shift links at 889 ps, which sign-off never times; it
  now runs in functional mode, as placement did. Timing-driven global placement
  kept 4,000 buffers of its own, where repair_design after a plain global
  placement buffers the same nets with 1,500 cells (and setup came out
  12 ps better). A denser placement changed nothing. The clock-gate floor stays
  at 16 (above).

The best trial reached 8.0%. Release 1.1 reaches 6.4% on the 1.0 outline
(15,057 um2): the rtl check needs 235 merged registers under their own names,
the packed sums keep more bits apart, and the delta stage change was taken
back. That is short of the 10% aimed at. What limits it:

- Scan: every register is a scan cell, 0.365 um2 against 0.292 for the plain
  flop, so 24,140 registers carry 1,770 um2 of scan swap, 12% of the routed
  cell area.
- Registers that stay: 13,794 of storage, 5,610 pipeline stages and 2,064 SRAM
  wrapper pin registers set the cycle timing of 1.0 that every port keeps.
- The ``scan_en`` tree: about 900 buffers and 128 um2 to reach 24,000 SE pins
  within the slew limit.
- Hold buffers (2,735 and 164 um2 on the 1.0 outline), most on D pins at the
  FF corner and on scan links in shift mode.

Floorplan
---------

The outline is an L inside a bounding box W x H, with the encoder's reference
cache in a northeast notch of 0.40 W x 0.35 H. Nothing of the macro lies in the
notch: no rows, cells, pins, wires or supply straps. The first cut is
200 x 200 um, the notch at x 120 to 200 and y 130 to 200.

======================================  ================================================
Region                                  Contents
======================================  ================================================
West strip (x 0 to 20)                  input pins, input skid buffer, front end,
                                        ``clk`` root
North band of the west arm (y 115-200)  ``u_feat0`` (MY, pins east) at the west end,
                                        ``u_feat1`` (R0, pins west) against the notch,
                                        the matcher between them
Middle of the south arm (x 20 to 110)   ``u_lb`` and ``u_corr`` on the south edge, pins
                                        east, detector and fitter beside them
East end of the south arm (x 95-200)    ``u_src`` (MY, pins east) and ``u_ref`` (R0,
                                        pins west, on the east edge), the filter lanes
                                        between them, sequencer, error unit and output
South edge (x 125 to 170)               output pins, under the output skid buffer
======================================  ================================================

Data flows from the west edge along the south arm to the south edge. Luma and
features take the detour through the north band, which carries little traffic.
The whole warp evaluator, its two SRAMs and the output unit sit together in the
east end of the south arm, so the stall and the shear parameters never cross the
notch. Macros sit flush with the core edge or at least 14 um from it, and their
M4 pin edges face the logic that uses them.

Outline of release 1.1. The RTL of release 1.1 was frozen at commit 18bd691,
once the bench, coverage and mutants had passed on it. The outline is a 222.75 x
222.75 um bounding box (die_area_um2 49,618 for the box, 42,671 for the L), with
the notch at x 133.65 to 222.75 and y 144.79 to 222.75; the notch keeps 40% of
the width by 35% of the height, and pins and macros keep the sides and order of
1.0. It was sized from the routed cell area of the first try of the recovery on
the 1.0 outline (14,904 um2, 48.4%), in five routed tries at 221.5, 222.25 and
222.75 um (run 012_recovery). On the routed database of commit 5f1e553 standard
cells with taps and ties take 15,054 um2 of the 28,559 um2 left by macros, halos
and the notch, which is 52.7%.

Release 1.2 (833 ps) keeps the RTL frozen at commit 18bd691 and the outline,
pins and macros of release 1.1: its bench, coverage and mutants passed on that
RTL at 833 ps (run 014_grade_833), and no RTL change was made for the grade.
Synthesis and layout at 833 ps put 15,077 um2 of cells and taps on the same
28,559 um2, which is 52.8%, inside the band of 52.5% to 53.5% around the
specification's 53%, so the outline did not move (run 015_release).

Outline at RTL freeze of release 1.0. The RTL was frozen at commit a23c521. The
outline is a 228.5 x 228.5 um bounding box (die_area_um2 52,212 for the box,
44,903 for the L), with the notch at x 137.1 to 228.5 and y 148.5 to 228.5. On
the routed database of that commit (run 006_final) standard cells with taps and
ties take 16,172 um2 of the 30,784 um2 left by macros, halos and the notch,
which is 52.5%. The box was found over 13 routed tries between 226 and 230 um
(run 005_outline), because repair moves the cell area by up to 400 um2 from one
box to the next.

Sizing of the first cut. The L has 40,000 - 80 x 70 = 34,400 um2. The macros take
3 x 2,793 + 2 x 1,404 + 702 = 11,889 um2, and their 2 um halos about 1,900 um2,
which leaves about 20,600 um2 for standard cells. At the 53% target that holds
about 10,900 um2 of cells. Utilization is measured on the routed database
(standard cells with taps and ties, without fill and decap), so the outline is
sized at RTL freeze from the first full pass's routed cell area, which includes
scan flops (an SDFH is 25% larger than a DFFHQN), the clock tree, hold buffers
and repair.

Clocks, reset, scan and clock gating
------------------------------------

* One clock, ``clk``, enters at the middle of the west edge. In release 1.2 it
  runs at 833 ps (1.2 GHz) in functional mode, the project's own target for this
  grade (``constraints/gme_grade.sdc``); the specification allows at most
  889 ps, the period of release 1.1, which stays the 1.125 GHz grade. Scan shift
  stays at 4.0 ns. The tree's root buffer sits at the pin, and a trunk runs east along the south arm and north
  into the west arm. SRAM clock pins hang on the register tree. About 300 ps of
  insertion delay is planned, with port registers within 30 ps of the mean
  arrival.
* ``rst_n`` is synchronized by two flops (``gme_sync``). The synchronizer output
  clears ``s_axis_tready`` and ``m_axis_tvalid`` at once, and one registered
  copy per unit resets its control state a cycle later. Every clock-gate enable
  includes its unit's reset, so gated state is reset too. The minimum assertion
  of 16 cycles covers two synchronizer stages, the unit copy, the three-cycle SRAM
  read pipeline and the two-stage load stream, with margin.
* Full scan with 16 chains. The flow swaps every flop for an SDFH cell after the
  floorplan and stitches by location after the first global placement. No chain
  ends on the synchronizer's first stage, which stays a plain flop. In ``shift``
  mode up to release 1.4 and in release 2.0, ``scan_en`` is 1 by case analysis
  and the clock gates are open through their test enable; release 1.5 times it
  there as an input at the shift clock (Release 1.5: bank-hold mends and scan_en
  timed). SDFH has only an inverting output, so each chain inverts
  at every stage.
* Clock gating throughout, through ``gme_clock_gate`` (ICGx1, test enable on
  ``scan_en``). Each unit is gated when idle, and each warp pipeline stage group
  by its own enable.

The two long nets
-----------------

The warp evaluator's result buffer holds two beats, so its registered not-full
must stop every pipeline register of the evaluator in the next cycle. The
per-model shear parameters also fan out from one place to every filter lane.
Neither takes a multicycle exception.

* The stall is a flop output, duplicated into one flop per lane group
  (``stall_copy``), each placed by its lanes and driving only their clock-gate
  enables. Synthesis is told to keep the duplicates.
* The shear parameters reach each lane group through three register stages and
  are held there in a registered copy. A pass token travels with the first block of
  each pass, and each lane group and the gain accumulator switch to the new copy
  when the token reaches them.

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry the grid. The grid is M1 and M2
followpins, M5 and M6 straps over the cells, and M8 and M9 straps over the whole
L, joined through via stacks on M7. SRAMs join through M5 straps over their M4
supply pins. Static IR drop must stay within 3% per rail at TT, with 3.0 mW per
256x256, 2.0 mW per 256x128 and 1.5 mW per 256x64 SRAM. The drop is judged with
feed points on M9 under a bump array of 50 um pitch per rail.

Timing budget
-------------

At SS (0.63 V, 100 C) a scan flop's clock-to-output is 70 to 105 ps and its
setup 32 to 44 ps. With 27 ps of setup uncertainty and 5% derates on data and
on the unshared clock tree, a register-to-register path has about 690 ps of
logic and wire with LVT flops and 650 ps with RVT. Flops and clock buffers are
LVT, and pipeline stages are sized to 650 ps to keep margin for wire.

* An SRAM read takes 240 ps derated, so its data is registered at the pin edge
  before any logic.
* Input ports leave about 460 ps after the 400 ps input delay, and ``m_axis``
  outputs about 390 ps, so both streams are registered next to their pins.
* ``m_axis_tready`` leaves about 280 ps after setup and derates for its pin
  buffer and the enable tree of about 70 output and skid flops at the south edge.
* Both lane kinds form their per-tap products as carry-save trees and split the
  final add over two registers, six register stages from the taps to the output.
  Synthesis builds plain adders as ripple chains at about 60 ps a bit at SS, so
  no stage holds a wide carry-propagate add behind other logic.
* Synthesis maps RVT and LVT only. SLVT comes in through a Vt swap by slack after
  placement and must stay at or below 25% of cells.

Speed grade of release 1.2 (833 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 runs ``clk`` at 833 ps (1.2 GHz) in functional mode, 56 ps below
release 1.1's 889 ps, with the same 27 ps setup and 8 ps hold uncertainty, the
same derates (5% on cells and wires, 10% on the SRAMs) and scan shift at 4.0 ns.
The specification's limit is a period of at most 889 ps, so 833 ps is the
project's own target. It is set once, in ``constraints/gme_grade.sdc``, which the
flow's, the functional and the views' constraints read, and in ``design.json``
(``period_ns`` and ``target_ns`` 0.833), so that the bench, the power workload
and the sign-off record run at it. The bound on ``rst_n`` to the synchronizer
follows the period. A register-to-register path keeps about 634 ps of logic and
wire with LVT flops.

The port budgets stay in the specification's picoseconds: 400 ps on the input
stream, 440 ps on its ready, 470 ps on the result stream and 490 ps on the
result ready. Scaled with the period they would be 375, 412, 440 and 459 ps,
which would leave the block more of each cycle than the specification gives, so
they are not scaled. Inside the block the ports keep 433, 393, 363 and 343 ps of
the 833 ps cycle, less setup, derates and uncertainty.

Where the 56 ps come from. Before any change of the layout, the release 1.1
layout of run 013_release was timed at 833 ps, with the constraints changed
alone and sign-off's parasitics (run 014_grade_833, step 1). Sign-off's slack
check gave -25.3 ps at SS in functional mode, with 38 of 50,370 endpoints
failing by 282 ps in all; hold did not move (+8.4 ps at FF) and shift mode
passed. ``make timing-classes`` times the same layout and parasitics with
OpenROAD, takes every endpoint within 300 ps of failing, splits the worst path of
each into cell and wire delay and the capture-minus-launch clock skew (with the
reconvergence credit), and sorts the endpoints into the classes below, the first
rule that matches deciding:

=====================================  =====  =======  =======  ====================  =====================================================
Class (rule)                           Ends   Failing  Worst    Worst path: cell,     Fix planned and expected gain
                                       <300            (ps)     wire, skew (ps)
=====================================  =====  =======  =======  ====================  =====================================================
Fitter multiplier and accumulator      256    16       -25.3    799.6, 6.3, -7.6      Setup repair at 833 ps at placement, after the tree
(ends in ``u_fitter.u_solver.u_mac``)                                                 and on global routes; then SLVT by slack on the cells
                                                                                      of paths that still fail. An SLVT twin is about 19%
                                                                                      faster than LVT and 38% faster than RVT at SS (kit
                                                                                      Liberty, one mid-table entry of four cells), over
                                                                                      100 ps on this 800 ps path.
                                                                                      A further multiplier stage is held back: it would
                                                                                      add a cycle to each multiply of the solver.
Warp lanes' multiply-add trees         1,838  1        -0.6     769.6, 1.7, -19.6     Setup repair; a few ps.
(ends in ``u_warp.u_hgroup``,
``u_warp.u_vgroup``)
Fitter divider, scorer and control     1,183  16       -13.1    772.9, 9.5, -14.1     Setup repair, then SLVT by slack, as for the
(other ends in ``u_fitter``)                                                          multiplier.
Warp control, fetch and load           2,574  3        -5.0     765.7, 1.4, -19.7     Setup repair.
(other ends in ``u_warp``)
SRAM reads (starts on an SRAM pin)     0      0        >300     -                     None: registered at the pin edge.
Registered output ready, stall         115    0        +116.8   611.1, 22.0, -31.3    None.
fan-out (starts on a stall register)
Shear-parameter broadcast              10     0        +260.1   510.5, 3.6, -3.9      None.
(starts on ``bc_*`` or ``slot_*``
alpha to delta)
Port paths (start or end on a port)    626    0        +35.2    194.4, 23.7, -        None: the budgets do not move in ps.
Others (detector and the rest)         3,350  2        -4.2     747.4, 23.9, -15.4    Setup repair.
=====================================  =====  =======  =======  ====================  =====================================================

Every class is set by cell delay: wires take at most 3.1% of the worst register
paths' data delay (11% on the worst port path), and the skew of -7.6 to -19.7 ps on the failing classes lies within
the tree's skew bound of 30 ps. No failing path
calls for a register copy, a region, a tree change or an RTL change, and the
stall and the shear parameters keep their full cycle with 117 and 260 ps to
spare. The flow had repaired the release 1.1 netlist at 889 ps from -171.4 ps after
global placement to +23.0 ps after routing (the router's own timer) with LVT
and RVT sizing alone, and had stopped there because its target is 0 ps, so
repair at 833 ps was expected to cover the failing paths' 25 ps on its own, with
the SLVT swap (up to 20% of the cells) behind it. Sign-off's timing of step 1
came before the first layout at 833 ps; the class table was completed while
and after that layout ran, and it names the two fixes that the run applied.

Result (run 014_grade_833, step 2). Synthesis at 833 ps and the flow's repair
closed the grade without SLVT: the swap found no failing path at placement,
after the tree or on global routes and changed no cell, and no violation was
left after detailed routing, so no ECO stage was needed. Sign-off reads +20.95 ps
of setup at SS and +8.47 ps of hold at FF. The same classes on the release 1.2
layout (``make timing-classes``):

=====================================  =====  =======  =======  ====================
Class                                  Ends   Failing  Worst    Worst path: cell,
                                       <300            (ps)     wire, skew (ps)
=====================================  =====  =======  =======  ====================
Fitter multiplier and accumulator      250    0        +21.0    731.7, 14.0, -20.3
Warp lanes' multiply-add trees         1,607  0        +37.2    717.9, 6.3, -13.6
Fitter divider, scorer and control     1,152  0        +24.8    705.7, 13.7, -37.0
Warp control, fetch and load           2,520  0        +44.3    705.4, 4.1, -34.7
SRAM reads                             0      0        >300     -
Registered output ready, stall         11     0        +203.4   517.4, 26.8, -29.1
Shear-parameter broadcast              9      0        +259.2   476.5, 14.9, -32.2
Port paths                             642    0        +56.8    167.4, 21.8, -
Others                                 3,085  0        +42.8    703.9, 13.9, -21.8
=====================================  =====  =======  =======  ====================

Functional ECO of release 1.3
-----------------------------

Release 1.3 adds the configuration field ``min_inliers`` (CONFIG bits 127:122),
the fewest inliers with which the fitter accepts its best hypothesis, as a
functional ECO on the routed database of release 1.2. Values 0 to 3 keep the
fixed minimum of three, so a host that writes 0 to 3 there sees release 1.2's
behaviour. The frozen design's RTL, model, bench, cases, constraints and flow
stay as they are, and ``make signoff`` still rebuilds release 1.2 and its routed
DEF (MD5 35467e01453c). The change lives in ``eco/``: the patch, the list of the
registers that it changes and the notes on its tests (``eco/README.rst``).

The change
~~~~~~~~~~

The RTL change is the smallest that carries the field. ``cfg_t`` gains
``min_inliers`` above its existing fields, the front end writes beat bits 127:122
into bits 153:148 of each configuration bank, and the fitter accepts in
``S_POST`` when the best count reaches max(3, ``min_inliers``). Every existing
register keeps its name and index. Synthesis of the patched copy gives 12 new
registers (the bank bits) and changes the next state of 15 (``u_fitter.state``,
``status`` and ``inliers``). The model, the case generator, every case and the
bench copy change with it, and a new run ``min_inliers`` sits on the acceptance
boundary with each of the field's bits seen both ways.

How the change comes into the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No tool computes a functional patch, so ``scripts/eco_cones.py`` does it from the
routed netlist of release 1.2 and the netlist synthesized from the patched copy.
Registers, ports and macros carry the same names in both. Gates and nets do not,
so nets are paired by function:

* Every net of both netlists gets a signature from 4,096 random states of the
  registers, ports and macro outputs that they share, a third of them mostly 0
  and a third mostly 1, so that compares against small counts are reached.
* Equal signatures are only candidates. Each pair is proved equal by SAT over
  both nets' logic down to the shared registers, ports and macro outputs, and a
  pair that the proof refutes or leaves undecided within its budget is dropped.
* A repair point is a net of release 1.2's logic behind the changed registers
  that, driven by some new function, gives every register behind it the new next
  state. The values forced onto it in the random states show which function it
  needs, a net of the new netlist that gives those values becomes its driver,
  and SAT proves every register behind the point. Five points cover the 15
  changed registers: one net behind ``inliers`` and ``status`` (11 registers)
  and the data inputs of the four ``state`` bits.
* The new drivers' logic comes in down to the nets proved equal: 100 cells. A
  net of release 1.2 that would take three or more new loads feeds them through
  a buffer of its own (22 buffers), so that its own paths keep their delay. The
  21 cells of the old acceptance logic that lose every load are removed.
* The 12 new bank registers are scan flops from the start. Each hangs on the
  clock leaf of its bank's gate nearest to it, takes that register's scan
  enable net, and joins its chain right after it.

``make eco`` runs four steps, each on the database of the step before:

=========  ======================================================================
Step       Work
=========  ======================================================================
patch      edits from the cone step, fill taken out, new cells placed at the
           mean place of the cells that they connect with and legalized with
           every start cell locked, new registers clocked and stitched,
           incremental global route of the touched nets
route      detailed route, which goes on from the wires left
repair     extraction, setup and hold repair with every start cell held, then
           the LVT twin (same footprint) for RVT start cells on paths still
           under the margin, incremental global and detailed route
finish     fill, final DEF, netlist and GDS
=========  ======================================================================

The new logic lies in the fitter's control, at x 56 to 76 um and y 52 to 92 um,
and the new registers beside their banks at x 56 to 61 um and y 90 to 96 um. The
chains run from 1,508 to 1,521 flops. All 12 new registers sit in chain 7, the
chain of both banks' leaf, which is 13 flops longer than the shortest chain.
Release 1.2's chains ran from 1,508 to 1,509. The chain check and the scan shift
simulation of all 16 chains pass on the patched database before routing and on
the finished one.

Repair aims at 12 ps of setup slack in the router's extraction, the worst that
release 1.2 itself read at the same step (+12.3 ps, 8.6 ps under sign-off's), so
that the new paths end no worse than the old ones. Before repair the routed ECO
read -123.0 ps on 40 endpoints, all of them the fitter's control. Repair sized
new cells and took the LVT twin of 19 start cells on those paths, reaching
+3.5 ps, with no hold miss (+9.0 ps at either corner) and no added cell.

Three attempts came before this one (run 016_eco). Bringing in the changed
registers' whole cones (319 cells) gave unsized logic 146 ps short. Cutting the
cones at nets of equal random signature gave 21 cells but failed sign-off's
equiv on all 15 registers, because uniform random states had missed the rare
cases of small compares; the proofs and the biased states came from that.
Proved pairs alone (95 cells) left a state decode net of release 1.2 with seven
more loads, 35.5 ps short after repair, and repair moved start cells when it
widened them; the repair points, the buffers and the held start cells came
from that.

Sign-off of the ECO's configuration reads +7.5 ps of setup at SS (release 1.2:
+21.0 ps) on release 1.2's own path from ``u_fitter.state[3]`` to
``u_fitter.u_solver.uop[1]``, whose state decode also feeds the new buffers, and
+8.5 ps of hold at FF. Every start cell stands where it stood, the clock tree
kept its cells, places and sinks but the 12 new registers, and M8, M9 and their
vias did not change. Its goals bound each frozen figure at twice the cone step's
estimate (134 cells in against 268, 21 out against 42, 19 resized against 80,
345 nets rerouted against 500). Of the 345 nets, 134 are new and 21 are gone;
of the 190 start nets with other wires, the edits and the repair touched 166 and
the router moved 24 of its own accord, none of them a clock net
(``build/eco/moved_nets.rpt``). The rtl check stands open as a fault of the
sign-off command (``signoff/pending``; The rtl check on the ECO, below).

Where the change went
~~~~~~~~~~~~~~~~~~~~~

.. image:: eco_layout.png
   :alt: The ECO's routed layout with its added, removed and resized cells marked

``make doc/eco_layout.png`` draws the ECO's routed layout from its DEF and marks
each cell that differs from release 1.2's DEF (``flow/eco_picture.py``). The 12
new registers sit beside the configuration banks, the 122 other new cells and the
21 removed ones in the fitter's control below them, and the 19 resized cells
(RVT to LVT) on the paths that repair mended. The panel at the right enlarges the
changed area 2.5 times. The picture counts 324 nets whose wires differ between the
two DEFs, its own count, while sign-off's frozen check reports 345 nets rerouted.

Hand-off constraints of the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints count the port budgets from the register nearest the mean clock
arrival. Sign-off reads them with one corner loaded at a time, so it picks one
register at SS and another at FF. The hand-off constraints are written in a
session with both corners loaded, and name the register whose mean latency lies
nearest the mean at both. A register is timed on its early edge for hold and on
its late edge for setup, and registers of the same mean latency differ in their
early and late latency: among the 171 registers within 0.05 ps of the SS mean,
the spread between the two runs from 41.9 to 47.2 ps. The register that the ECO's
session picked, ``u_corr.wdata_q[6]``, arrives 1.94 ps earlier on the early edge
at SS than sign-off's SS register, ``u_detector.u_fast.dark[13]``, so the
hand-off check read input hold at SS 1.95 ps low. In release 1.2 the same error
was 0.87 ps.

The pick moved because the ECO shifted the means and the latencies by
hundredths of a picosecond, which reorders registers that lie within 0.02 ps of
the mean. The 12 new registers, clocked 10 to 13 ps after the mean, raise the SS
mean by 0.006 ps. They load their banks' clock leaves, which delays the 44 bank
registers on those leaves by 0.5 to 3.4 ps, and the re-extracted layout moves the
other registers by 0.006 ps at the median (SS). Together the existing registers
move the SS mean by 0.003 ps and the FF mean by -0.006 ps. The 19 LVT twins
and the 22 isolation buffers sit on data paths and leave the tree alone. Release
1.2's pick, ``u_warp.u_out.carry_word[55]``, moved from 0.024 to 0.090 ps off the
SS mean, and ``u_corr.wdata_q[6]`` came to 0.018 ps.

``make eco-reference`` fixes this for the ECO's views. It times the ECO's layout
with one corner's Liberty at a time, writes every register's early and late
latency, and names in the ECO's constraints the register whose four latencies
lie nearest those of sign-off's picks at SS and at FF
(``eco/signoff_references.txt``, from the effective constraints of sign-off's
functional timing of this layout). ``u_detector.u_mean.product_carry[19]`` lies
within 0.66 ps of them in all four. Release 1.2's views are written as before.

============  ============  ============  ===========  ===========
Figure        Sign-off      Hand-off 1.3  Error 1.3    Error now
============  ============  ============  ===========  ===========
Hold SS       +21.91 ps     +19.96 ps     -1.95 ps     -0.07 ps
Setup FF      +171.97 ps    +171.55 ps    -0.41 ps     +0.62 ps
Setup SS      +7.51 ps      +7.46 ps      -0.05 ps     -0.05 ps
Hold FF       +8.47 ps      +8.48 ps      +0.01 ps     +0.01 ps
============  ============  ============  ===========  ===========

The figures are those of the functional mode. Shift mode reads the same hold
at SS, and its worst setup paths start at the reset input, which has no budget.
The hand-off errors of release 1.3 are those of run 017_release and the present
ones those of run 018_release.

The rtl check on the ECO
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's rtl check reads the RTL twice. Its first read pairs every register of
release 1.2. On the ECO's netlist, a point of that read stays unproved, and the
check reads the RTL again with more optimisation, which names the detector's
unpacked arrays as flat vectors. The detector's registers then find no partner,
and the 28 registers behind them are reported different. Run 018_release varied
one input at a time. Release 1.2's netlist passes against the unpatched sources
wherever the copy lies. A layout synthesized from the patched sources by the flow
passes against them, with the same names and declarations. The ECO's netlist
falls back as built, without the isolation buffers, with the changed registers'
whole cones, and with four times the check's time budget. The trigger is
therefore the netlist that the ECO builds, which sign-off's equiv proves equal to
the resynthesized netlist and ``make eco-eqcheck`` proves equal to the patched
RTL. The check does not report which point its first read failed, so the item
stays open as the sign-off command's.

The derivative of release 2.0 (run 019_lc) narrows this further. Five layouts of
one netlist, the derivative's at S = 234.5, 234.6, 234.7 and 234.9 um and run e
again, were each checked alone: the one at 234.5 um falls back with the same 28
registers, in a whole sign-off and alone, and the other four pass. They share
every register name and every function and differ only in placement and in the
buffers, sizes, pin swaps and Vt that the flow adds. So the fallback follows the
layout rather than the ECO, and a layout passes or fails the check on differences
that change no function. The derivative's release layout at 234.7 um of release
1.5's netlist (run 024_lc) passes, as its layout of release 1.3's netlist did.

Derivative of release 2.0 (large-cache outline)
-----------------------------------------------

The chip's second encoder-core variant carries a larger reference cache, whose
northeast notch takes 0.50 W x 0.45 H of the bounding box instead of 0.40 W x
0.35 H. The derivative ``gme_lc`` is release 1.5's function (release 1.2's
frozen RTL with the ``min_inliers`` patch and the bank-hold mends of ``eco/``
applied, the copy that ``make r15-src`` writes, and its ``design.json``), with
``H_LANES`` = 2, the 833 ps grade in ``func``, scan shift at 4.0 ns, and release
1.2's ports, port budgets, drivers, loads, constraints, scan and crossings; so,
unlike release 1.5, its ``shift`` mode holds ``scan_en`` by case analysis and
times no path from it. It is laid out anew by the same flow scripts with the
settings of ``flow/variant_lc.mk`` (``make lc-TARGET`` makes any target with
them, in ``build/lc``) and signed off with ``signoff/gme_lc.toml``, which
includes the locked ``gme-lc`` limits. Its synthesis is release 1.5's netlist
(the two synthesis stamps are byte-identical, so ``make lc-synth`` takes release
1.5's results). What differs between the designs is in the derivative's own
settings file and plan.

Outline and size
~~~~~~~~~~~~~~~~

The outline is a square of side S with the notch at x 0.50 S to S and y 0.55 S
to S. The first cut was S = 234.5 um, from release 1.2's 15,077 um2 of routed
cells and the L's free area. Utilization is held by the floorplan check to at
most 53.0% (the band is 52.5 to 53.5% around the specification's 53%), measured
on the routed database as standard cells with taps and ties over the L less
macros, 2 um halos and the notch. Four routed tries of the same netlist (run
019_lc):

========  ===============  ==============  ===========  =====================
S (um)    Cells, taps      Free area       Utilization  Setup at SS, the
          (um2)            (um2)                        flow's own route (ps)
========  ===============  ==============  ===========  =====================
234.5     15,108           28,496          53.0%        +20.8 (sign-off +30.2)
234.6     14,972           28,526          52.5%        +17.0
234.7     15,041           28,577          52.6%        +32.3 (sign-off +37.7)
234.9     15,017           28,659          52.4%        +7.1
========  ===============  ==============  ===========  =====================

These tries carried release 1.3's netlist (75,193 cells). At 234.5 um the cells
fill 53.02%, over the check's bound; at 234.6 and 234.9 they fall below 52.5%,
since repair moves the cell area by about 140 um2 from one box to the next. S is
234.7 um: the box is 55,084 um2 (the goal is at most 57,500) and the L 42,690
um2. Release 1.5's netlist (75,110 cells) routes at 234.7 um to 15,069 um2 of
cells with taps and ties over the 28,577 um2 free, 52.73%, with setup at +22.8
ps in the flow's own route (run 024_lc).

Floorplan
~~~~~~~~~

The plan of ``flow/plan_lc.tcl`` writes every place as a share of S or from the
notch's edges, which it finds from the rows (the top row ends at the notch's west
edge, and the lowest row that stops short of the core's east edge starts the north
band), never as coordinates. At S = 234.7 um the notch's core edges lie at
x 116.26 and y 128.25, the west arm is 117.35 um wide, the north band 105.6 um
tall and the south arm 129.1 um tall.

========  ======  ====================================  ==========================
Macro     Orient  Rule                                  Place at S = 234.7 (um)
========  ======  ====================================  ==========================
u_feat0   MY      west and north core edges             (1.08, 149.33)
u_feat1   R0      notch's west edge, north core edge    (83.00, 149.33)
u_lb      MY      0.11 S, south core edge               (25.81, 1.10)
u_corr    MY      0.30 S, south core edge               (70.36, 1.10)
u_src     MY      0.475 S, 15 um above south edge       (111.46, 15.94)
u_ref     R0      east core edge, 15 um above south     (200.34, 15.94)
========  ======  ====================================  ==========================

The feature SRAMs stand 48.7 um apart with the matcher and the detector between
them; ``u_src`` and ``u_ref`` leave 72 um for the filter lanes. Inputs and
``s_axis_tready`` are spread on M4 along the west edge from 5 um to 6 um below
``u_feat0`` (278 pins, clk at the middle of the west edge), outputs and
``scan_out`` on M5 along the south edge from 0.625 S to 0.85 S (83 pins).

The supply feed points are written from the outline (``make lc-feed-points``)
into ``signoff/gme_lc.toml`` by release 1.2's rule: every site of each rail's
50 um bump array inside the core and outside the notch, on M9 over a strap of its
rail. That gives 21 VDD and 12 VSS points; release 1.2's points at (137.5, 137.5)
and (187.5, 137.5) fall in the new notch and are not in the list. The floorplan
check holds each point to the routed DEF's straps and the notch, and is seen to
fail on a copy with a point in the notch and on one with a point off its strap
(``make lc-feed-points-try``, in CI).

Regions
~~~~~~~

Placement is global and unconstrained, as in release 1.2: the macros, pins and
the data flow place the units. ``scripts/region_table.py`` counts placed
standard-cell area (taps and ties included) by the region that holds each cell's
centre. Flat synthesis names only registers into their unit, so a cell without
a unit takes the unit that most of its neighbours on nets of up to 32 pins have.
Free area is each region's area less macros and halos. Placement of the
derivative at S = 234.7 (``build/lc/layout/3_place.def``, run 024_lc), against
the plan's estimates:

===================  =========  =========  =====  ===========  ===================================
Region               Free       Cells      Fill   Plan's       Largest units (um2)
                     (um2)      (um2)             estimate
===================  =========  =========  =====  ===========  ===================================
North band           6,044      2,948      48.8%  about 60%    detector 1,377, warp 755, matcher
(x 0 to 0.5 S,                                                 316, feature wrappers 460
y 0.55 S to S)
South arm, west 40%  9,379      4,960      52.9%  about 42%    fitter 1,787, detector 1,266,
                                                               front end 866, warp 458
South arm, east 60%  13,155     6,772      51.5%  --           warp 5,701, ``u_ref`` 331, front
                                                               end 263
===================  =========  =========  =====  ===========  ===================================

The detector keeps 52% of its cells in the north band, below and between the
feature SRAMs, and 48% beside ``u_lb`` (its line-buffer side); the fitter lies
91% in the south arm's west part beside ``u_corr``; 82% of the warp evaluator
lies in the south arm's east 60%, and 11% reaches up under ``u_feat1`` at the
notch's corner. The plan expected the north band fuller (about 3,600 um2) and the
south arm's west part emptier; placement spread the three regions evenly, at 49
to 53%, which is the finding's aim (no region over-filled). On the routed layout
the fills are 50.0%, 54.5% and 52.7%. The floorplan check of the derivative holds
every region to 70% and each planned unit (detector and matcher in the north band,
fitter and model table in the south arm's west part, warp evaluator and output in
its east part) to at least half of its cells in its region.

The cell name ``gme_lc``
~~~~~~~~~~~~~~~~~~~~~~~~

One chip library holds both variants, so the derivative's hand-off views name
the cell ``gme_lc``: netlist module, LEF macro (and its ``FOREIGN``), Liberty
cell and library (``gme_lc_ss``, ``gme_lc_ff``), GDS top structure, SDC
``current_design`` and the parasitics' ``*DESIGN``. The RTL's module and the
locked bench keep ``gme``, since the name ``gme-lc`` of the level is no Verilog
identifier.

Renaming at synthesis was tried first, as a scratch run (run 019_lc): release
1.2's netlist, DEF and GDS with the top renamed to ``gme_lc``, signed off by a
scratch configuration with ``--only rtl,equiv,gatesim``. All three checks stop
before comparing: rtl and gatesim with "the layout is of gme_lc, and the design's
top is gme", equiv with "Module `gme' not found", because sign-off takes the top
from ``design.json``, whose ``top`` is the RTL's ``gme``. So the derivative is
laid out and signed off as ``gme``, and the views are renamed at export. The flow
writes its usual views into ``build/lc/views`` and ``build/lc/release_gme``, and
``make lc-renamed-views`` (``scripts/rename_cell.py``) writes ``gme_lc.lef``,
``gme_lc_ss.lib``, ``gme_lc_ff.lib``, ``gme_lc_func.sdc``, ``gme_lc_shift.sdc``,
``gme_lc.gds``, ``gme_lc.v`` and ``gme_lc.spef`` into ``build/lc/release``,
changing only the places that name the cell (each must be found exactly once) and
the generated-file note. Its own check then holds each renamed view to its source:
the text views must be line for line the same but for those places and the note,
and must name ``gme_lc`` there and ``gme`` nowhere; the GDS must have one top
structure ``gme_lc``, no structure ``gme``, the same structures below it and the
same shapes, compared by KLayout once the top's name is set aside. A session of
the router then reads the renamed abstract and both models (the macro and each
library's cell ``gme_lc``), and another links the renamed netlist under
``gme_lc`` and reads both modes' constraints on it. ``make rename-check-try``, in
CI, sees the check pass on renamed copies of release 1.2's committed views and
fail on the copies that still name ``gme`` and on a renamed abstract with one pin
moved. The five text views are committed in ``views/lc``, and sign-off's
``rebuilt`` holds them equal to a fresh build.

Timing at 833 ps
~~~~~~~~~~~~~~~~

The flow met setup at 833 ps on the first layout of every size tried (+7.1 to
+32.3 ps in its own timer after routing), with LVT and RVT sizing alone: the SLVT
swap found no failing path and changed no cell. So no closure attempt beyond the
flow is needed, and the derivative is signed off at 833 ps. Sign-off of the
release layout (run 024_lc) reads +30.9 ps of setup at SS in ``func`` and +6.9 ps
of hold at FF. ``make lc-timing-classes PATHS_WINDOW=400`` times the routed
layout with sign-off's SS parasitics and sorts every endpoint within 400 ps of
failing into the classes of release 1.2's table, with the load stream's hops split
out (a hop's worst endpoint, whichever way the path runs):

======================================  ======  =======  =====================  ==================================================
Class                                   Ends    Worst    Worst path: cell,      Worst path
                                        <400    (ps)     wire, skew (ps)
======================================  ======  =======  =====================  ==================================================
Warp lanes' multiply-add trees          3,184   +30.9    740.4, 5.0, -10.4      horizontal lane 0, tap 4 to ``part_q[41]``
Fitter divider, scorer and control      1,466   +33.1    736.6, 4.3, -7.6       ``u_scorer.ky[8]`` to ``u_scorer.hy[23]``
Others (detector and the rest)          3,777   +35.9    731.3, 2.6, -5.7       ``u_sad.part[0][0]`` to ``u_sad.distance[8]``
Fitter multiplier and accumulator       264     +36.3    714.1, 12.8, -7.8      ``u_mac.half_a2[2]`` to ``u_mac.prod_mid3[22]``
Port paths                              642     +41.1    87.3, 21.5, -          ``m_axis_tready`` to a clock gate's enable
Warp control, fetch and load            3,751   +80.3    682.8, 6.5, -18.6      ``u_out.gain_phase[1]`` to ``u_out.operand_target[1]``
Load stream: within a stage             489     +111.3   620.3, 11.9, -39.1     ``u_hgroup.row_rd[0]`` to ``u_load_far.spare_valid``
Load stream: out of ``u_load_far``      105     +152.3   610.2, 5.8, -20.1      ``u_load_far.main_valid`` to ``u_load.slot_busy[0]``
Registered output ready, stall fan-out  126     +154.3   563.0, 23.6, -35.8     ``u_out.stall`` to ``u_out.gain[3][56]``
Load stream: into ``u_load_near``       4       +180.6   570.3, 10.7, -25.6     ``u_frontend.status_valid`` to ``u_load_near``
Shear-parameter broadcast               77      +230.3   526.6, 8.9, -17.2      ``u_seq.bc_beta[9]`` to ``u_hgroup.model_sum[66]``
Load stream: ``u_load_near`` to         0       >400     -                      -
``u_load_far``
SRAM reads                              0       >400     -                      -
======================================  ======  =======  =====================  ==================================================

Every class is set by cell delay; wires take at most 4% of a worst register
path's data delay (20% on the port path). Global placement put both load-stream
stages in the middle of the south arm's west part (their registers between x 49
and 108 um, beside the front end, with ``u_src`` and ``u_ref`` to the east), so
the hop between them is short and the longest hop, out of ``u_load_far`` into the
warp evaluator, keeps 152 ps; no hop comes near what it can carry at SS. The
stall's fan-out keeps 154 ps (203 ps in release 1.2), and the shear parameters
230 ps.

Sign-off of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/gme_lc.toml`` gives SIGNOFF PASS on the 234.7 um layout of release
1.5's netlist, the rtl check included, with ``--record`` (which wrote the
derivative's rows in ``runs/signoff.csv``) and with ``--release`` (30 passed,
record 18 of 18; run 024_lc). ``make lc-signoff`` runs the derivative's sign-off
and every own check: floorplan at the end with regions and feed points, SLVT,
scan shift, equivalence with release 1.5's RTL, reset X, port skew, the
sequencer's properties on release 1.5's sources, the views with the abstract's
read-back, the model check and the hand-off check, and the renamed views' check
and read-back; all passed. The bench's ``bank_hold`` run (``eco/README.rst``,
Bank-hold mends) passes on the derivative, and ``make lc-bank-hold-try`` sees it
fail under the derivative's configuration on release 1.3's RTL with release
1.5's bench, the derivative's sources before the mends. ``make lc-signoff`` from a
clean checkout of commit a87c639 rebuilt the layout (DEF MD5 a6271d8d7066) and
the committed views byte for byte and gave the same verdict (run 024_lc).

Re-implementation of the standard macro (release 1.4)
-----------------------------------------------------

Release 1.3.1 is the standard cores' only macro with release 1.3's function,
and its sign-off stays OPEN on the rtl check's 'tool:' row. Release 1.4 lays release
1.3's sources out anew on release 1.2's outline, as a replacement for release
1.2's macro in the standard cores, and signs it off. It is a new implementation
of every layer, not an ECO: the footprint, the pins, the supply connection and
the clock's insertion delay stay as release 1.2 has them, and the cell keeps the
name ``gme`` in every view (one macro in a new version). Sources and
``design.json`` are the copy that ``make eco-src`` writes; no RTL was edited.
The settings are in ``flow/variant_14.mk`` (``make r14-TARGET`` makes any target
with them, in ``build/r14``), the configuration is ``signoff/gme_14.toml`` with
the locked ``gme`` limits, and the views are committed in ``views/r14``. Release
1.2's outline, ``flow/plan_gme.tcl``, pin plan, grid, feed points, clock-tree and
scan scripts are used unchanged; releases 1.2, 1.3.1 and 2.0 come out byte for
byte (routed DEF MD5 35467e01453c, 238b91736e18 and 93bebac89614).

Synthesis is the derivative's: both read the same sources with the same
settings, and nothing of the outline, so their synthesis stamps are byte for
byte equal, and release 1.4 takes the derivative's results where they are
(``SYNTH_REUSE_DIR``); with any other input it would synthesize on its own.

The first layout (run 021_r14) is run e of run 018_release: the same netlist,
flow and outline give the same database at every stage (final DEF MD5
bbc9b5c649fa). Their stage stamps differ only in the netlist's folder and in the
plan's move to ``flow/plan_gme.tcl``, which left every DEF as it was. The layout
met every target on that first run, so no setting was changed and no second
layout was made.

Footprint and the frozen keys
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The integrator swaps the views and keeps the slot, so ports, pin shapes, pin
order, outline and the supply grid on M8 and M9 that meets the chip's must equal
release 1.2's. Sign-off's ``[frozen]`` table holds them against release 1.2's
routed DEF. Two scratch runs of ``--only frozen`` (run 021_r14), each with its
own output folder, decided the keys: one with the kept keys alone (8 of 8 items
pass), one with every key and every layer (8 of 26 pass).

==================  =========================================  ===========================================
Key                 What it holds                              In release 1.4
==================  =========================================  ===========================================
``ports``           the ports of the design                    kept: 0 changes
``pins``            the pins' shapes                           kept: 0 changes
``pin_order``       each pin's edge and the order along it     kept: 0 changes
``outline``         the die and core                           kept: 0 changes
M8, M9, V7, V8      the top straps and their vias to M7 and    kept: 0 changes; they meet the chip's grid
                    between M8 and M9
``netlist``         every cell and connection                  free: 83,784 changes (a new synthesis)
``logic``           registers' names and the logic between     free: 23,152 changes
``placement``       no start cell moved or removed             free: 81,061 changes
``clock_tree``      the tree's cells, places and sinks         free: 13,815 changes (built anew)
``base_layers``     the same cells, fill too, in their places  free: 915,331 changes
M1 to M7, V1 to V6  signal wires, the M5 and M6 straps and     free: 2,146 (M7) to 88,667 (M2) changes;
                    their vias                                 the straps are release 1.2's, but they share
                                                               their layers with the new signal wires
==================  =========================================  ===========================================

The start must be the signed-off layout. Before release 1.4's sign-off, make
builds release 1.2's routed DEF with the frozen design's own settings and checks
its MD5 (``start-check``, as the ECO's first stage does), so a changed shared
script can't move both sides of the comparison unseen. Sign-off has no abstract
check for a block, so ``make r14-abstract-check`` holds release 1.4's LEF (size,
class, origin, site, symmetry, every pin's name, direction, use, layer and
shapes) and both Liberty models' pins, buses and bus types to release 1.2's
committed ``views/`` (``scripts/check_abstract.py``); the obstructions, timing
and capacitances are the new layout's. ``make abstract-check-try``, in CI, sees
the check pass on release 1.4's committed views and fail on a copy with
``rst_n`` moved 0.576 um along its edge and on a model with that pin renamed.

Size
~~~~

The outline is the slot's. Release 1.3's netlist routed here to 15,063 um2 of
cells with taps and ties, 52.74% of the 28,559 um2 that macros, halos and the
notch leave (floorplan check at the end), inside the band of 52.5 to 53.5%.
Release 1.4's floorplan check holds both ends of the band at the end and the
upper end at placement (51.43% there, before the tree and repair);
``make r14-utilization-try``, in CI, sees the final check fail on the placed
figure, below the band. No cell was added or removed to move the figure.

Clock
~~~~~

The chip's tree is balanced to release 1.2's mean register insertion delay,
296.7 ps at SS and 178.4 ps at FF. The port-skew script gives those figures
again on release 1.2's layout when it reads sign-off's parasitics of each corner,
so ``make r14-insertion-check`` measures release 1.4 the same way and holds it
within 10 ps at SS and 5 ps at FF. The tree, built anew by the same scripts with
the root at the pin and the trunk along the south arm, gives 288.7 ps at SS
(-8.0 ps) and 179.6 ps at FF (+1.2 ps); both lie inside, so neither root nor
trunk was changed. ``make r14-insertion-check-try`` sees the check fail against
release 1.1's figures (272.5 and 167.3 ps), which an earlier tree of the same
scripts gave on this outline. The SS figure is 2 ps from its bound; at FF,
where the interface's hold is tight, the chip's balance moves by 1.2 ps.

Timing at 833 ps
~~~~~~~~~~~~~~~~

The flow met setup at 833 ps on the first layout with LVT and RVT sizing alone
(+21.5 ps in its own timer after routing); sign-off reads +28.2 ps at SS in
``func`` and +8.2 ps of hold at FF (run 021_r14). ``make r14-timing-classes
PATHS_WINDOW=400`` times the routed layout with sign-off's SS parasitics and
sorts every endpoint within 400 ps of failing into the classes of release 1.2's
table, with the load stream's hops split out:

======================================  ======  =======  =====================  ==================================================
Class                                   Ends    Worst    Worst path: cell,      Worst path
                                        <400    (ps)     wire, skew (ps)
======================================  ======  =======  =====================  ==================================================
Fitter multiplier and accumulator       264     +28.2    732.7, 9.7, -7.2       ``u_mac.half_b2[8]`` to ``u_mac.prod_mid3[21]``
Fitter divider, scorer and control      1,493   +33.8    735.3, 5.1, -6.0       ``u_scorer.u3[1]`` to ``u_scorer.term_low[4][12]``
Warp lanes' multiply-add trees          2,960   +39.6    715.8, 12.7, -8.4      vertical lane 0, tap 3 to ``part_q[12]``
Others (detector and the rest)          3,817   +54.9    713.2, 1.8, -6.1       ``u_fast.excess[6][1]`` to ``u_fast.part[1][8]``
Port paths                              643     +69.8    161.5, 17.9, -         ``m_axis_tready`` to ``u_output.rd_ptr``
Warp control, fetch and load            3,832   +79.3    674.7, 7.7, -21.1      ``u_setup.mul_b[1][2]`` to ``u_setup.acc_sum[21]``
Load stream: within a stage             502     +110.9   553.9, 31.5, -61.6     ``u_load_near.spare_valid`` to a clock gate
Registered output ready, stall fan-out  298     +128.0   617.2, 12.1, -24.1     ``u_out.stall`` to ``u_out.gain[1][45]``
Load stream: out of ``u_load_far``      23      +146.9   532.2, 9.6, -60.4      ``u_load_far.main_valid`` to a clock gate
Shear-parameter broadcast               59      +271.8   498.8, 5.1, -7.3       ``u_seq.bc_alpha[11]`` to ``u_hgroup.model_sum[65]``
Load stream: into ``u_load_near``       2       +309.2   447.0, 5.3, -28.4      ``u_frontend.status_valid`` to ``u_load_near``
Load stream: ``u_load_near`` to         0       >400     -                      -
``u_load_far``
SRAM reads                              0       >400     -                      -
======================================  ======  =======  =====================  ==================================================

Every class is set by cell delay; wires take at most 5% of a worst register
path's data delay (inside ``u_load_near``; 2% or less elsewhere, 10% on the
port path). The fitter's arithmetic is the
critical class, as in release 1.2 (+21.0 ps there); the warp evaluator's control
keeps 79 ps and the stall's fan-out 128 ps.

Comparison with release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both carry release 1.3's function on release 1.2's outline; release 1.3.1 is
the ECO on release 1.2's routed database, release 1.4 a new layout (sign-off
figures of runs 016_eco and 021_r14):

==============================  ==========================================  ==========================================
Figure                          Release 1.3.1 (ECO)                         Release 1.4 (new layout)
==============================  ==========================================  ==========================================
Worst setup, SS, ``func``       +7.5 ps, ``u_fitter.state[3]`` to           +28.2 ps, ``u_mac.half_b2[8]`` to
                                ``u_solver.uop[1]`` (release 1.2's path,    ``u_mac.prod_mid3[21]`` (the fitter's
                                whose decode now also feeds the new logic)  multiplier, as in release 1.2)
Hold at FF                      +8.5 ps                                     +8.2 ps
Static IR drop (worst rail)     1.37% (VSS)                                 1.39% (VSS), 1.19% (VDD)
Placed cells                    81,477                                      81,649
Mean insertion, SS / FF         296.7 / 178.4 ps (release 1.2's tree)       288.7 / 179.6 ps
rtl check                       falls back (open, 'tool:')                  7 of 7 items
==============================  ==========================================  ==========================================

Sign-off of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~

``signoff/gme_14.toml`` gives SIGNOFF PASS on the layout, with ``frozen``
applicable and passing and the rtl check included (7 of 7 items, as run e), in
a run with ``--record`` and in one with ``--release`` (run 021_r14). Its own
checks (``make r14-signoff``): the floorplan check at the end with the band, SLVT,
scan chains and shift, equivalence with the patched RTL, reset X, port skew, the
sequencer's properties on the patched copy, the views with the abstract's
read-back, the model check and the hand-off check, the abstract and models
against release 1.2's, and the insertion delay. The hand-off constraints count
the port budgets from the register nearest sign-off's picks of this layout at SS
and FF (``flow/references_14.txt``, written by ``make r14-signoff-references``
from sign-off's effective constraints), as release 1.3.1's do for the ECO.
``make signoff`` from a clean checkout of commit cb2a453 runs the four
configurations with every own check of each and ended with no failure: release
1.2 SIGNOFF PASS, release 1.3.1 SIGNOFF OPEN on its 'tool:' row alone, release
2.0 SIGNOFF PASS, release 1.4 SIGNOFF PASS (run 022_release).

Release 1.5: bank-hold mends and scan_en timed
----------------------------------------------

Release 1.5 is release 1.4's function with three mends, laid out anew in release
1.2's slot as release 1.4 was, and replaces release 1.4 in the standard cores.
Sources and ``design.json`` are the copy that ``make r15-src`` writes: release
1.3's patched copy with ``eco/bank_release.patch`` applied on top (``eco/``,
Bank-hold mends). The settings are in ``flow/variant_15.mk`` (``make
r15-TARGET``, in ``build/r15``), the configuration is ``signoff/gme_15.toml``
with the locked ``gme`` limits, and the views are committed in ``views/r15``.
Outline, ``flow/plan_gme.tcl``, pin plan, grid, feed points, clock-tree and scan
scripts, the utilization band, the ``[frozen]`` keys against release 1.2's routed
DEF, the abstract check and the insertion-delay check are release 1.4's.

The mends
~~~~~~~~~

* A ``CONFIG`` that waits for a bank holding another tag aborts that tag's luma
  frame in progress, since under the host rules no later packet of the tag can
  come. A frame whose last row was lost (type corrupted, code 1) or never sent
  kept its bank before, and the waiting ``CONFIG`` held ``s_axis_tready`` low
  until reset.
* A ``CONFIG`` that waited gets its field check once the bank is free, so the
  order "the hold, code 5, code 2" holds for it.
* At a tag's ``FRAME_END`` its bank stops holding the tag for its ``MODEL``,
  ``SOURCE``, ``WINDOW`` and ``FRAME_END`` packets, which are code 2 from then on,
  and for its rows and every ``CONFIG`` when the tag's luma frame in progress ends
  or aborts (interface notes, FRAME_END). Every pass and ``FRAME_END`` of a tag
  then reaches the warp evaluator ahead of the ``FRAME_END`` whose completion
  frees the bank, so the warp evaluator never reads
  a bank's ``w_dist``, frame size or ``model_cost`` for a pass or GAIN of the
  previous tag, and the per-bank sums that a GAIN clears hold only the bank's
  own tag. The interface notes left open whether a host may send such packets;
  rejecting them needs no count of queued work, where finishing them under the
  old tag would, and matches what the block already did once the tag's luma had
  ended. The FRAME_END section of the interface notes states the rule.
* ``scan_en`` is timed in ``shift`` mode. Up to release 1.4 both sign-off modes
  held it by case analysis (0 in ``func``, 1 in ``shift``), so no path from the
  port was timed and its 40% budget bounded nothing. Release 1.5's shift mode
  (``constraints/gme_shift_timed.sdc``) leaves it free at the 4.0 ns shift clock,
  so sign-off times setup and hold at SS, TT and FF from the port to the 24,152
  scan flops' SE pins and the 1,067 clock gates' test enables, along with the
  scan and functional paths that it selects; ``func`` still holds it at 0.

Layout
~~~~~~

The RTL change is in the front end alone, and release 1.4 was already a new
layout of the same slot, so release 1.5 is a new layout with release 1.4's flow
rather than an ECO on release 1.4's database: the flow lays the whole design out
in about two minutes on 8 threads, and an ECO would carry the cone copy and the
rtl check's risk of release 1.3.1 (The rtl check on the ECO). Synthesis gives
75,110 cells in sign-off's count (release 1.4: 75,193).

The first layout, with release 1.4's settings unchanged (run 023_r15, routed DEF
MD5 6d84e6b292ce), passed sign-off with +37.9 ps of setup at SS and +7.8 ps of
hold at FF, but its clock tree missed the slot: 323.2 ps of mean insertion at SS
and 193.0 ps at FF against release 1.2's 296.7 and 178.4 (``make
r15-insertion-check``, bounds 10 and 5 ps). The tree builder had made the tree
one level deeper at the top than release 1.4's: path depth 8 to 9 against 6 to
9, the root's second level a BUFx12 where release 1.4's is a BUFx24, and 338 to
353 ps of latency in its own estimate against 292 to 313. Four trial trees from
the same placement, routed and measured with the port-skew script on the flow's
parasitics (the same session gives the setup slack), decided the setting:

=========================================  ===========  ==========  ==========  ==========
Tree setting                               Path depth   Mean SS     Mean FF     Setup, SS
=========================================  ===========  ==========  ==========  ==========
default (release 1.4's)                    8 to 9       321.0 ps    191.2 ps    +30.4 ps
BUFx24 among the tree's cells              8 to 9       305.4 ps    190.9 ps    +9.3 ps
at most 80 um between tree cells           8 to 10      307.7 ps    184.0 ps    +5.8 ps
at most 100 um between tree cells          7 to 9       301.7 ps    180.1 ps    +3.6 ps
at most 120 um (the default's tree)        8 to 9       321.0 ps    191.2 ps    +30.4 ps
=========================================  ===========  ==========  ==========  ==========

(The setup column is the same session's, in ``func`` with the layout's timer and
its delay for inputs that switch together; sign-off reads +37.9 ps for the
default tree and +13.7 ps for the 100 um one.)

At most 100 um between tree cells (``CTS_ARGS`` in ``flow/variant_15.mk``)
splits the trunk otherwise and gives the only tree inside both bounds; on
sign-off's parasitics it reads 304.5 ps at SS (+7.8) and 182.3 ps at FF (+3.9).
The release layout is that one (routed DEF MD5 1dea20d276fe): 52.70% utilization
at the end (15,051 um2 of cells with taps and ties over 28,559 um2), inside the
band, with no cell added or removed to move it.

The scan_en paths
~~~~~~~~~~~~~~~~~

The layout repairs setup in functional mode with ``scan_en`` held at 0 at every
stage (Recovery (release 1.1)), so the enable's buffer tree is built for slew and
load; hold is repaired with ``scan_en`` free, which covers its paths. At the shift
clock that tree needs no repair:

======================================  ===============  ===============
From ``scan_en``, shift mode            SS               FF
======================================  ===============  ===============
Endpoints (SE pins, test enables)       24,152, 1,067    24,152, 1,067
Worst setup to an SE pin                +1,641.1 ps      +1,987.3 ps
Worst setup to a test enable            +1,681.3 ps      +2,004.9 ps
Worst hold to an SE pin                 +74.5 ps         +30.6 ps
Worst hold to a test enable             +209.7 ps        +105.6 ps
======================================  ===============  ===============

(the layout's timer without its delay for inputs that switch together, on the
parasitics of sign-off's timing of the release layout, with the shift mode's
constraints; its worst figures over all endpoints, +787.6 ps of setup at SS and
+8.3 ps of hold at FF, are sign-off's; run 023_r15).

Timing at 833 ps
~~~~~~~~~~~~~~~~

Sign-off reads +13.7 ps of setup at SS in ``func`` and +8.3 ps of hold at FF
(run 023_r15). The worst setup path is now a port path, ``m_axis_tready`` into
``u_output.not_full_q`` (490 ps of input budget, 231 ps of logic), whose
register the new tree clocks 46.5 ps before the late arrival of the port
budgets' reference register; the fitter's arithmetic, the worst class of
release 1.4, follows at +39.7 ps (the scorer). Port registers lie within 15.2 ps of the
tree's mean arrival (at most 30).

Comparison with release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off figures of runs 021_r14 and 023_r15:

==============================  ==============================  ==============================
Figure                          Release 1.4                     Release 1.5
==============================  ==============================  ==============================
Function                        release 1.3's                   with the bank-hold mends
``scan_en``                     held in both modes, untimed     timed in ``shift``
Synthesized cells               75,193                          75,110
Placed cells                    81,649                          81,641
Utilization                     52.74%                          52.70%
Worst setup, SS, ``func``       +28.2 ps (fitter multiplier)    +13.7 ps (``m_axis_tready``)
Hold at FF                      +8.2 ps                         +8.3 ps
Mean insertion, SS / FF         288.7 / 179.6 ps                304.5 / 182.3 ps
Static IR drop (VSS / VDD)      1.39% / 1.19%                   1.35% / 1.21%
Power at TT, workload           33.00 mW                        32.71 mW
rtl check                       7 of 7 items                    falls back (open, 'tool:')
==============================  ==============================  ==============================

Sign-off of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~

``signoff/gme_15.toml`` gives SIGNOFF OPEN on the release layout: 30 checks pass,
``frozen`` among them (8 of 8 items), and the rtl check is open on a 'tool:' row
in ``signoff/pending`` (run 023_r15). On this layout the check falls back as on
release 1.3.1's netlist (The rtl check on the ECO): its first read of the RTL
leaves a point that it does not report, its second read names the arrays of
``u_detector.u_fast`` otherwise, and it reports the same 28 registers of that
unit as different, twice in two runs. The first layout of the same netlist
passed it (7 of 7 items), so the fallback follows the layout again; the release
layout was chosen for the slot's insertion delay, and no layout or setting is
changed to get past the check (design review, P3). Sign-off's equiv proves the
final netlist equal to the synthesized one, and ``make r15-eqcheck`` proves it
equal to release 1.5's patched RTL. ``--record`` wrote release 1.5's rows in
``runs/signoff.csv``, and a plain run held the figures to them (record 18 of 18);
``--release`` is not run, since an open row fails it. A clean checkout of the
release commit 453089f rebuilt the same layout (DEF MD5 1dea20d276fe) and gave the
same verdict with every own check passing (run 023_r15).

Release 1.5's own checks (``make r15-signoff``) all pass: release 1.4's on
release 1.5's sources and layout, that is the floorplan check at the end with
the band, SLVT, scan chains and shift, equivalence with the patched RTL, reset X,
port skew, the sequencer's properties, the views with the abstract's read-back,
the model check and the hand-off check (8 of 8 figures within 0.50 ps), the
abstract and models against release 1.2's, and the insertion delay with its try.
The hand-off constraints count the port budgets from the register nearest
sign-off's picks of this layout (``flow/references_15.txt``).
