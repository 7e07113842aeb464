Brezno-GME interface
====================

Brezno-GME takes typed packets on a 256-bit AXI4-Stream input and returns result
packets on a 64-bit AXI4-Stream output. This note gives everything that is seen at
the ports: the packet formats, the results and how they are computed, the order of
results, what happens when requests meet on one resource, and what a reset does.
The reference model (``model/gme_model.py``) implements this note, and the
testbench checks the RTL against it bit for bit.

Ports
-----

=================  ===  =====  ======================================================
Port               Dir  Width  Function
=================  ===  =====  ======================================================
``clk``            in   1      clock, 1.2 GHz in operation (1.125 GHz in release
                               1.1), 250 MHz in scan shift
``rst_n``          in   1      reset, active low, asynchronous to ``clk``
``s_axis_tdata``   in   256    input stream data
``s_axis_tvalid``  in   1      input stream valid
``s_axis_tlast``   in   1      last beat of an input packet
``s_axis_tready``  out  1      input stream ready, driven by a flop
``m_axis_tdata``   out  64     output stream data
``m_axis_tvalid``  out  1      output stream valid
``m_axis_tlast``   out  1      last beat of an output packet
``m_axis_tready``  in   1      output stream ready
``scan_en``        in   1      scan shift enable, 0 in operation
``scan_in``        in   16     scan chain inputs
``scan_out``       out  16     scan chain outputs
=================  ===  =====  ======================================================

Both streams follow AXI4-Stream: a beat moves on a rising edge where valid and
ready are both high. The block never withdraws ``m_axis_tvalid`` or changes
``m_axis_tdata`` before the beat moves. The input has a two-beat buffer, so a
held packet's header and the beat after it are taken before ``s_axis_tready``
falls. Bit 0 is the least significant bit of
every field. Signed fields are two's complement.

Reset
-----

``rst_n`` is synchronized by two flops. The synchronized reset clears
``s_axis_tready`` and ``m_axis_tvalid`` at the next edge (the third after
``rst_n`` changes) and every unit's control state one edge later. The minimum assertion is 16 cycles of ``clk``,
which covers the synchronizer, the unit copies and the three-cycle SRAM read
pipeline. The clock must run during reset.

* Input beats accepted at the three edges after ``rst_n`` falls are discarded
  without effect. An output packet in progress is cut, so the upstream DMA and the
  consumer are reset with the block.
* ``s_axis_tready`` is low from the third edge after ``rst_n`` falls until the
  third edge after it rises. The first beat can be accepted in the cycle after
  ``s_axis_tready`` rises.
* Reset clears the configuration banks, the model table, the superblock and pass
  state, the frame gains, the error counter and the record of the previous frame.
  SRAM contents survive reset but are never read before they are written again.
  The first frame after a reset has no previous frame, so it gives no
  correspondences and no model.

Input packets
-------------

Every input packet begins with a header beat. Bits 7:0 hold the packet type and
bits 15:8 the frame tag. The tag counts frames modulo 256, and tag bit 0 selects
one of two configuration banks. The fields below are in the header beat; bits not
listed are ignored.

================  ====  ===========  ================================================
Packet            Type  Data beats   Purpose
================  ====  ===========  ================================================
``CONFIG``        0x01  0            configuration of one frame
``LUMA``          0x02  ceil(W/32)   one row of decimated luma
``MODEL``         0x03  0            a host model for model entry 1
``SOURCE``        0x04  136          a 64x64 source superblock and its translational errors
``WINDOW``        0x05  240          an 80x80 reference window, which starts one pass
``FRAME_END``     0x06  0            all superblocks of the frame have been sent
================  ====  ===========  ================================================

CONFIG
~~~~~~

==========  =======  ==============================================  ============
Field       Bits     Meaning                                         Legal range
==========  =======  ==============================================  ============
width       24:16    decimated luma width W in samples               32 to 480, multiple of 16
height      33:25    decimated luma height H in rows                 8 to 270
fast_t      41:34    corner threshold t                              1 to 255
radius      47:42    match search radius R in samples                1 to 63
ratio       52:48    ratio test numerator (over 16)                  1 to 16
max_sad     62:53    largest accepted patch distance                 any
seed        95:64    fitter LFSR seed                                not 0
hyps        102:96   number of random hypotheses                     1 to 64
thr         115:104  inlier threshold in 1/16 decimated sample       any
refits      121:120  number of least-squares refits                  0 to 3
w_dist      135:128  distortion weight of the rate gain              any
model_cost  191:160  rate cost of coding a model, unsigned           any
==========  =======  ==============================================  ============

The full-resolution frame is 8W x 8H luma samples (decimation by 8 in each
direction). A configuration is written into bank ``tag[0]`` and binds every
later packet with the same tag.

* A bank is free after reset, and again once the warp evaluator has finished the
  ``FRAME_END`` of the bank's tag and the detector, matcher and fitter are not
  working on that tag. A ``CONFIG`` for a bank that holds another tag and is not
  free is held (``s_axis_tready`` low) until the bank is free.
* A ``CONFIG`` whose tag equals the tag that its bank holds is an error (code 5),
  and the packet is dropped.
* A field outside its range is an error (code 2), and the packet is dropped.

LUMA
~~~~

============  =======  =============================================
Field         Bits     Meaning
============  =======  =============================================
row           24:16    row index y, 0 to H-1
============  =======  =============================================

Sample x of the row is in data beat x/32, bits 8(x mod 32)+7 to 8(x mod 32).
Rows of one frame are sent in order. Row 0 starts a frame. The header of row 0
is held until the detector, the matcher and the fitter have finished the previous
frame. A row is an error, and is dropped, if its bank does not hold its tag (code
2) or if its row index is not the one expected (code 4): 0 when no frame is in
progress, else the previous row plus one with the same tag. The checks run in
this order: code 2, then code 4. A row that is dropped
while a frame is in progress aborts that frame. A row that ends early (code 3,
short) aborts the frame. A row with extra beats (code 3, long) is used, and the
extra beats are discarded.

An aborted frame has no features, gives ``MODEL`` status 3 and counts as a
previous frame without features. Its model entry 0 is written as no model.

MODEL
~~~~~

========  =======  ===================================================
Field     Bits     Meaning
========  =======  ===================================================
entry     16       model entry, must be 1
mat0      63:32    horizontal translation, Q16 full-resolution samples
mat1      95:64    vertical translation
mat2      127:96   Q16, 65536 - 8192 to 65536 + 8192
mat3      159:128  Q16, -8192 to 8192
mat4      191:160  Q16, -8192 to 8192
mat5      223:192  Q16, 65536 - 8192 to 65536 + 8192
========  =======  ===================================================

mat0 and mat1 lie in -4194304 to 4194304. A field out of range, entry 0, or a
bank that does not hold the tag is an error (code 2), and the packet is dropped.
A good packet fills model entry 1 of its tag.

SOURCE
~~~~~~

========  =======  =====================================================
Field     Bits     Meaning
========  =======  =====================================================
sb_x      24:16    superblock column; the superblock starts at x = 64 sb_x
sb_y      33:25    superblock row; it starts at y = 64 sb_y
========  =======  =====================================================

Data beats 2r and 2r+1 hold row r of the superblock: column c is in beat
2r + c/32, bits 8(c mod 32)+7 to 8(c mod 32). Beats 128 to 135 hold the 64
translational errors, unsigned 32-bit: block b (raster order, b = 8 by + bx)
is in beat 128 + b/8, bits 32(b mod 8)+31 to 32(b mod 8).

The superblock must lie in the frame (64 sb_x < 8W and 64 sb_y < 8H) and its bank
must hold its tag, else the packet is an error (code 2) and dropped. A packet
that ends early (code 3) cancels the superblock: every ``WINDOW`` on it ends with
pass status 4. Extra beats (code 3) are discarded and the superblock is used.
A ``SOURCE`` packet makes its superblock the current one.

WINDOW
~~~~~~

========  =======  ===========================================================
Field     Bits     Meaning
========  =======  ===========================================================
model     16       model entry, 0 (fitter) or 1 (host)
wx        31:18    window column origin, signed, full-resolution samples
wy        45:32    window row origin, signed
========  =======  ===========================================================

Data beats 3r, 3r+1 and 3r+2 hold window row r: column c is in beat
3r + c/32, bits 8(c mod 32)+7 to 8(c mod 32), for c below 80. Window sample
(r, c) is the reference sample at frame row wy + r and column wx + c.

A ``WINDOW`` starts one pass: the evaluation of one model on the current
superblock. Its bank must hold its tag and a current superblock must exist with
the same tag, else it is an error (code 2) and dropped. A packet that ends early
(code 3) cancels the rest of its pass (see Warp evaluation). Extra beats (code 3)
are discarded.

FRAME_END
~~~~~~~~~

No fields. Its bank must hold its tag, else error code 2. The warp evaluator
sends the frame gain packet of the tag once every earlier pass has finished. The
bank stops holding the tag at the ``FRAME_END``'s place in the input order or,
while the tag's luma is in progress, when that frame ends or aborts, so later
packets of the tag are code 2. It is free for another tag's ``CONFIG`` once the
gain packet has been sent and the detector, matcher and fitter are off the tag.

Host rules
~~~~~~~~~~

The host sends, for each frame, ``CONFIG``, the luma rows, any ``MODEL``,
the superblocks (``SOURCE`` then its ``WINDOW`` packets) and ``FRAME_END``.
Packets of frame N+1 may be interleaved with those of frame N. Every packet of
frame N must come before any packet of frame N+2, because frame N+2's
``CONFIG`` waits for frame N's bank. A host that breaks this rule stalls the
input.

Errors
~~~~~~

After any error the front end discards beats up to and including the next
``tlast`` (for a long packet, only the extra beats), increments a 16-bit
saturating error counter and sends a status packet. An unknown type is code 1.

====  ==============================================
Code  Error
====  ==============================================
1     unknown packet type
2     field out of range, or tag not held by its bank
3     length: tlast early (short) or late (long)
4     luma row out of order
5     CONFIG for a tag that its bank already holds
====  ==============================================

Further rules
~~~~~~~~~~~~~

* A released bank holds no tag. Later packets with that tag are errors (code 2),
  and a ``CONFIG`` with that tag is taken.
* ``CONFIG`` checks run in this order: the hold (bank held by another tag), code
  5, code 2.
* A luma row index that is not the expected one is code 4, also when it is H or
  more. Every dropped luma row (code 2 or 4) aborts the frame in progress,
  whatever its tag. Row 0 of a tag whose luma has already ended starts a new
  frame of that tag, which gives its own MODEL packet.
* An aborted frame counts as ended luma, so an entry 0 pass after the abort ends
  with reason 1.
* A pass sees the model table and the luma state as they stand at its
  ``WINDOW`` header's place in the input order. An entry 0 pass that finds its
  frame's luma ended and its fitter still running takes the fitter's result.
* A ``SOURCE`` dropped with code 2 leaves the previous superblock current. A
  short ``SOURCE`` becomes the current superblock, marked cancelled.
  Neither ``FRAME_END`` nor ``CONFIG`` retires the current superblock.
* A short ``WINDOW`` whose entry check fails gets only that PASS packet;
  otherwise the prefix rule applies.
* A block needs window rows clip(iy4-7) to clip(iy4+7) minus wy, the same rows as
  the out-of-window test. All 64 blocks of a superblock are evaluated, also those
  past the right or bottom frame edge, whose reads are clipped.
* Long header-only packets (``CONFIG``, ``MODEL``, ``FRAME_END``) give code 3
  and are used. A packet gives at most one STATUS: header checks come first, and
  a length error is reported only on a good header.
* MODEL status 2 reports the best hypothesis's inlier count (0 to 2); status 1
  and 3 report 0 inliers.
* Hypothesis translations use a2 to a5 after the division limit and before
  quantization. The 2^24 limit applies to every fitter division. A degenerate
  hypothesis still takes its three draws.

Output packets
--------------

Bits 7:0 of the first beat hold the packet type and bits 15:8 the frame tag.
``m_axis_tlast`` marks the last beat. Packets come from three sources: the front
end (status), the fitter (model) and the warp evaluator (block, pass and gain).
Packets of one source leave in the order given below. The order between sources
is free, and packets are never interleaved. Bits that no field names are 0.

==========  ====  =====  ==========================================================
Packet      Type  Beats  Source
==========  ====  =====  ==========================================================
BLOCK       0x81  1      warp evaluator, one for each evaluated block of a pass
PASS        0x82  1      warp evaluator, a pass that ends early
GAIN        0x83  3      warp evaluator, at FRAME_END
MODEL       0x84  4      fitter, once for each frame whose luma ends
STATUS      0x85  1      front end, once for each error
==========  ====  =====  ==========================================================

BLOCK: bit 16 model entry, bits 22:17 block index b, bit 23 out of window,
bits 63:32 squared error (0 when out of window).

PASS: bit 16 model entry, bits 19:17 reason. Reason 1: the model entry holds no
model. Reason 2: the model fails the shear test. Reason 3: entry 0 while its
frame's luma has not ended. Reason 4: cancelled by a short ``SOURCE`` or
``WINDOW``.

GAIN: beat 0 carries type and tag. Beats 1 and 2 hold the signed 64-bit frame
gain of model entries 0 and 1.

MODEL: beat 0 bits 19:16 status, bits 40:32 feature count, bits 49:41
correspondence count, bits 58:50 inlier count. Beats 1 to 3 hold mat0 and mat1,
mat2 and mat3, mat4 and mat5, each as a signed 32-bit value with the first in
bits 31:0. Status 0 is a model; status 1 fewer than three correspondences; status
2 no hypothesis with three inliers; status 3 an aborted frame. Without a model,
the counts are as found and the parameters are the identity (0, 0, 65536, 0, 0,
65536).

STATUS: bits 23:16 the packet type seen, bits 27:24 the error code, bits 47:32
the error counter after this error. The tag field holds the header's tag.

Frame path
----------

Feature detection
~~~~~~~~~~~~~~~~~

The detector sees the frame's samples I(y, x) row by row. For each sample with
3 <= x <= W-4 and 3 <= y <= H-4, with centre c = I(y, x) and threshold t, the 16
circle samples p0 to p15 lie at these offsets (dx, dy):

(0,-3) (1,-3) (2,-2) (3,-1) (3,0) (3,1) (2,2) (1,3) (0,3) (-1,3) (-2,2) (-3,1)
(-3,0) (-3,-1) (-2,-2) (-1,-3)

Sample i is bright if p_i > c + t and dark if p_i < c - t. The sample is a
corner if nine or more circularly consecutive circle samples are all bright, or
all dark. Its score is the sum of \|p_i - c\| - t over every bright or dark sample
(12 bits).

Corners are capped before suppression. Within each 16-sample word of a row
(x from 16k to 16k+15) only the first two corners in x are kept, and of those
kept in the row only the first 16 in x. The rest take no further part. A kept
corner P survives suppression unless a kept corner Q with \|x_Q - x_P\| <= 1 and
\|y_Q - y_P\| <= 1 has a higher score, or an equal score and an earlier place in
raster order. Survivors are stored in raster order, at most 256 a frame.

Each feature record holds x, y, the score and a patch. The patch is the 7x7
block of samples centred on the feature. With S the sum of its 49 samples, the
mean is m = floor(669 S / 32768), and element k = 7(dy+3) + (dx+3) is
q_k = clamp(floor((I(y+dy, x+dx) - m) / 8), -8, 7), a signed 4-bit value.

Record layout (256 bits): x in 8:0, y in 17:9, score in 29:18, q_k in
30+4k+3 to 30+4k, bits 255:226 zero.

Matching
~~~~~~~~

Matching starts when a frame's luma ends without abort and the previous frame
exists and was not aborted; otherwise the frame has no correspondences. For each
current feature i in order, the candidates are the previous frame's features j
with \|y_j - y_i\| <= R and \|x_j - x_i\| <= R. The distance is the sum of
\|q_i,k - q_j,k\| over the 49 elements. The best is the smallest distance (the
lowest j on a tie) and the second is the smallest distance among the other
candidates. The pair is accepted if best <= max_sad and there is no second
candidate or 16 best < ratio second. Accepted pairs are stored in order of i, at
most 256: xc in 8:0, yc in 17:9, xp in 26:18, yp in 35:27, the distance in 45:36.

Model fitting
~~~~~~~~~~~~~

The fitter runs on the N correspondences (x, y) -> (u, v) of current to previous
positions, in decimated samples, and maps the current frame onto the previous
one. With N < 3 it reports status 1.

Parameters are held as AV1 warp parameters mat0 to mat5 (the AV1 specification,
section "Warp estimation process" conventions): x' = mat2 x + mat3 y + mat0 and
y' = mat4 x + mat5 y + mat1, in Q16, at full resolution. On the decimated grid
the translation is mat0/8 and mat1/8.

Rounding. rhe(n/d), for integers with d > 0, is the integer nearest to n/d,
with a tie going to the even integer. A division result is then limited to
-2^24 to 2^24.

Quantization to AV1 global-motion precision (GM_ALPHA_PREC_BITS 15,
GM_TRANS_PREC_BITS 6, GM_ABS_ALPHA_BITS and GM_ABS_TRANS_BITS 12):

* diagonal (mat2, mat5): 2 (32768 + clamp(rhe(a/2) - 32768, -4096, 4096))
* off-diagonal (mat3, mat4): 2 clamp(rhe(a/2), -4096, 4096)
* translation (mat0, mat1), from a decimated Q16 value t: 1024 clamp(rhe(8t/1024), -4096, 4096)

Random draws. The LFSR is 32 bits, Galois, shifting right: each step is
s = (s >> 1) xor (0xA3000000 if bit 0 of s was 1). It is loaded from ``seed``
when the fitter starts a frame. A draw takes 16 steps and returns
floor((s mod 65536) N / 65536).

Hypotheses. For each of ``hyps`` hypotheses, three draws give i0, i1, i2. With
dx1 = x1 - x0, dy1 = y1 - y0, dx2 = x2 - x0, dy2 = y2 - y0, du_k = u_k - u0,
dv_k = v_k - v0 and D = dx1 dy2 - dx2 dy1, the hypothesis is degenerate if two
indices are equal or D = 0, and then has no inliers. Otherwise, with the signs of
numerator and denominator both flipped when D < 0:

* a2 = rhe(65536 (du1 dy2 - du2 dy1) / D), a3 = rhe(65536 (dx1 du2 - dx2 du1) / D)
* a4 = rhe(65536 (dv1 dy2 - dv2 dy1) / D), a5 = rhe(65536 (dx1 dv2 - dx2 dv1) / D)
* t0 = 65536 u0 - a2 x0 - a3 y0, t1 = 65536 v0 - a4 x0 - a5 y0

and the hypothesis is the quantized (a2, a3, a4, a5, t0, t1).

Inliers. For a model and a threshold T, correspondence (x, y, u, v) is an
inlier if floor((\|mat2 x + mat3 y + mat0/8 - 65536 u\| +
\|mat4 x + mat5 y + mat1/8 - 65536 v\|) / 4096) <= T.

The best hypothesis has the most inliers at T = thr (the first on a tie). If it
has fewer than 3, the status is 2. Otherwise refit k (k = 1 to ``refits``) takes
the inliers of the current model at T = floor(thr / 2^(k-1)). With fewer than 3
inliers, or a zero determinant below, refitting stops and the current model
stands. The refit uses exact sums over the inliers (n, Sx, Sy, Sxx, Sxy, Syy,
Su, Sxu, Syu, Sv, Sxv, Syv, each at most 48 bits) and

* A = n Sxx - Sx^2, B = n Sxy - Sx Sy, C = n Syy - Sy^2, Det = A C - B^2
* Pu = n Sxu - Sx Su, Qu = n Syu - Sy Su, Pv = n Sxv - Sx Sv, Qv = n Syv - Sy Sv
* a2 = rhe(65536 (Pu C - Qu B) / Det), a3 = rhe(65536 (A Qu - B Pu) / Det)
* a4 = rhe(65536 (Pv C - Qv B) / Det), a5 = rhe(65536 (A Qv - B Pv) / Det)
* t0 = rhe((65536 Su - q2 Sx - q3 Sy) / n), t1 = rhe((65536 Sv - q4 Sx - q5 Sy) / n),
  where q2 to q5 are a2 to a5 after quantization

and the new model is the quantized (a2, a3, a4, a5, t0, t1). The inlier count
reported is that of the final model at T = thr.

Model table
~~~~~~~~~~~

Each bank has two entries. The fitter writes entry 0 of its frame's bank when it
finishes, with the model or marked as no model, and sends the ``MODEL`` packet.
A ``MODEL`` input packet writes entry 1. A ``CONFIG`` that takes a bank empties
both entries. A pass on entry 0 whose frame's luma has ended but whose fitter has
not finished waits for it. This wait can't deadlock, because the fitter needs no
further input.

Warp evaluation
---------------

A pass evaluates the model of its ``WINDOW`` on the current superblock, block by
block in raster order (b = 8 by + bx, 64 blocks). The pass starts with the
entry's checks, in this order: an entry 0 pass whose frame's luma has not ended
ends with PASS reason 3; an entry without a model ends with reason 1; a model
that fails the shear test ends with reason 2; a cancelled superblock ends with
reason 4. The window's data beats are consumed in every case.

Each block follows the AV1 specification, section "Block warp process", for
8-bit luma, not compound (InterRound0 = 3, InterRound1 = 11, no further
rounding), with the shear parameters of section "Setup shear process" and the
filter table Warped_Filters. For the block at x0 = 64 sb_x + 8 bx and
y0 = 64 sb_y + 8 by:

* srcX = x0 + 4, srcY = y0 + 4, dstX = mat2 srcX + mat3 srcY + mat0 and
  dstY = mat4 srcX + mat5 srcY + mat1; ix4 = dstX >> 16, sx4 = dstX mod 65536,
  and iy4, sy4 likewise.
* Reference sample (r, c) of the frame is read at frame row clip(r, 0, 8H-1) and
  column clip(c, 0, 8W-1), and from the window at that position minus (wy, wx).
* The block is out of window if any clipped row of iy4-7 to iy4+7 or column of
  ix4-7 to ix4+7 falls outside the window (0 to 79 after subtracting the origin).
  Such a block reads nothing, gives a BLOCK packet with bit 23 set and a squared
  error of 0, and takes no part in the gain.
* Otherwise the prediction p(i, j) of the 8x8 block is the output of the block
  warp process, clipped to 0 to 255, and the squared error is
  E = sum of (p(i, j) - s(8 by + i, 8 bx + j))^2 over the block, with s the
  source superblock.

Each evaluated block adds (e_b - E) w_dist to the frame gain of its tag and model
entry, where e_b is the block's translational error from the ``SOURCE`` packet.
At ``FRAME_END`` the GAIN packet holds, for each entry, the signed 64-bit sum
minus ``model_cost``, and the sums of that tag are cleared. The rate weight and
the frame size come from the bank named by the superblock's tag.

A short ``WINDOW`` ends with rows 0 to r-1 complete, where r is the number of
complete rows (three data beats each) that arrived. The pass evaluates its blocks
in order while each block's rows lie in 0 to r-1 (an out-of-window block always
passes), and the first block that needs row r or later ends the pass with PASS
reason 4. Blocks already evaluated count in the gain.

Order and shared resources
--------------------------

* Front end status packets leave in input order.
* Each frame's MODEL packet leaves when its fitter finishes. Fitters finish in
  frame order.
* Warp evaluator packets leave in input order of the passes: the BLOCK packets of
  a pass in block order, then its PASS packet if it ends early; a GAIN packet
  after every pass whose ``WINDOW`` came before its ``FRAME_END``.
* Model table: a ``MODEL`` input and the fitter never write the same entry. A
  pass reads its entry when it starts, so a later write to that entry does not
  change a running pass.
* Configuration banks: a bank is written only while free, so no unit sees a bank
  change under a live frame.
* Feature SRAMs: the detector of frame N writes one while the matcher of frame N
  reads both. Row 0 of frame N+1 waits until the matcher and fitter of frame N
  have finished, so the two never meet.
* Correspondence SRAM: the matcher writes it, the fitter reads it, and row 0 of
  the next frame waits for the fitter.
* Window and source SRAMs: the next window is written behind the current pass,
  and the next superblock's source behind the last pass on the current one. A
  write waits (``s_axis_tready`` low) until no block of an earlier pass still
  needs that row, and a block starts only when every window and source row it
  reads has been written for its own pass. Reads win over writes in the same
  cycle. The outcome is always that of fully loaded SRAMs.
