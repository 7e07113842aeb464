Stall sweep and the stall mutants of the warp sequencer
=======================================================

The warp evaluator stalls as a whole while its two-beat result buffer is full. ``stall`` is the
registered "count will be two" of the result unit (``rtl/gme_warp_out.sv`` lines 62 and 81), and
the sequencer, both lane groups and the result unit hold on it. The bench reached that state only
now and then: the ``backpressure`` run, with ready low on 10% of cycles, never holds the output
register, the skid buffer and the result buffer (five beats) full while a pass runs.

A directed run that does so was added, and aimed at the two control mutants that no earlier run
had been written for:

* mutant 95, ``rtl/gme_warp_seq.sv:800``, the enable ``~stall & (state == S_GEO_CLIP)`` of the
  ``row_last`` reload stuck at 1;
* mutant 108, ``rtl/gme_warp_hgroup.sv:166``, the ``~stall_copy_h`` term of the transpose-buffer
  clock gate stuck at 1.

Neither is caught, and the sections below show why no port can tell either from the design. In the
last two of the four mutant runs the check's own proof settled 95 as equivalent and drew mutant 113
in its place, another stall term of the sequencer, which survives for the same kind of reason. 95 and
113 are proved port-invisible by properties bound into the sequencer. All runs were made on
the working tree over 600b70f, with the RTL of that commit.

What was added
--------------

* A case, ``stall_sweep``, made by ``tb/gen_cases.py`` (the two files in ``tests/cases`` are
  generated, with the expected beats from the model). It loads one superblock under the host
  model and evaluates it through six windows: in place, 40 samples left, 24 up, 20 right and
  down, 24 left, and in place again with each row sent 100 cycles after the last. Of its 384
  blocks, 116 lie outside their window. A frame end closes it with a gain packet, 387 expected
  beats in all. Every run of the generator now carries its own seed, and the other eight cases
  came out byte for byte as committed.
* A bench run, ``+test=stall_sweep`` (``tb/gme_tb.sv``, listed in ``design.json``, 10 runs of
  12). Ready is high until the first warp result, low for 2,000 cycles, and then high for single
  cycles with low gaps of 70, 71 and so on up to 109 cycles, then again from 70. Each gap outlasts
  a block, so the evaluator stalls again after every result it hands on. Every beat is checked
  against the model as in the other runs, and the run fails if no beat waits on the port when the
  hold ends.
* Properties for mutants 95 and 113 (``tb/formal/warp_seq_reloads.sv`` and ``.sby``), bound into
  the sequencer and proved by induction.

Where a stall can land
----------------------

A stall begins only in the cycle after the result unit pushes a beat into a buffer that already
holds one. Ready decides which push that is, not when pushes happen. For blocks inside their
window the push of a result follows the end of its vertical pass, and that same event frees the
transpose half that the sequencer waits for before it reads the next source block. So in a run
of such blocks every stall found the sequencer at one point of ``S_ISSUE``, 33 to 38 cycles after
the block's advance, whatever ready did. Outside blocks push their results without the lanes.
They queue behind a block still in the lanes and reach the buffer in bursts, and each ready pulse
then lets the evaluator run one cycle to the next push, which walks the stall through the
geometry states, a block row's start and a pass's start. This is why the case mixes the two. The
slow window makes the sequencer wait on rows that arrive while the evaluator is held.

Where stalls began was counted with a monitor bound into the sequencer and the horizontal group,
in a scratch build of the bench outside the repository. The bench itself does not look inside the
design. The last column counts stalled cycles with ``write_pending`` high, the condition under
which mutant 108 differs.

==============  ============  =====================================  ==========================  ==========================
Run             Stall starts  Sequencer states with a start          Stalled in S_GEO_CLIP       Stalled, buffer write due
==============  ============  =====================================  ==========================  ==========================
backpressure    2             S_IDLE                                 0 cycles                    0 cycles
model_edges     72            S_IDLE, S_GEO_LOW to S_CHECK, S_ISSUE  6 cycles, 6 starts          29 cycles
stall_sweep     368           11 of 20 (below)                       2,684 cycles, 31 starts     14,001 cycles
==============  ============  =====================================  ==========================  ==========================

In ``stall_sweep`` the stall started in ``S_IDLE``, ``S_PASS_INIT``, ``S_ROW_END_HIGH``,
``S_ROW_DIFF``, ``S_GEO_LOW``, ``S_GEO_HIGH``, ``S_GEO_CLIP``, ``S_GEO_WINDOW``, ``S_CHECK``,
``S_BCAST`` and ``S_ISSUE``, at 27 of the first 66 cycles after a block's advance. It never
started in ``S_PASS_LOW``, ``S_PASS_HIGH``, ``S_PASS_CLAMP``, ``S_ROW``, ``S_ROW_END``,
``S_ROW_MIN``, ``S_ROW_SUB``, ``S_ROW_FRONT`` or ``S_PASS_END``. The run therefore does not put
a stall in every cycle of the block schedule, and for the reason above no ready pattern is known
that would. On earlier forms of the case, low gaps from 5 to 109 cycles, a 3,000-cycle
hold, a window sent a row every 200 cycles and a second host model added no state to this list.

Runs
----

``make macro-libs``, then ``signoff run signoff/gme.toml --only design,bench,coverage`` before
the change and twice after it, and ``signoff run signoff/gme.toml -j 8 --only mutants`` four
times after it (5 min 44 s, 5 min 42 s, 6 min 28 s and 6 min 26 s). The first mutant run had the
case with five windows, the second the final case before the bench's sweep declarations were moved
below its output monitor, and the last two the final files. Lines from the last runs::

    PASS  bench        13 of 13 items passed, 16 s
    PASS  coverage     10 of 10 items passed, 23 s
    test stall_sweep: 1586 input operations, 387 expected beats, period 0.889 ns
    stall sweep: 419 ready pulses, 386 with a beat waiting
    BENCH PASS
    - Verilator: $finish at 36us; walltime 0.351 s; speed 103.874 us/s
    PASS  mutants      2 of 2 items passed, 387 s
            note: survivor 19 (all): rtl/gme_sram_256x128.sv:49: u_lb.read_qq stuck at 1 ...
            note: survivor 28 (all): rtl/gme_detector.sv:501: 'slot == 4'd5' inverted ...
            note: survivor 108 (control): rtl/gme_warp_hgroup.sv:166: '~stall_copy_h' stuck at 1 ...
            note: survivor 113 (control): rtl/gme_warp_seq.sv:625: u_warp.u_out.stall stuck at 0 as the
            condition of 'if (~stall) begin', in the logic of u_warp.u_seq.p_row_step_x
    93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
    90 % (at least 70), 18 of 20 caught (4 others proved equivalent)

The fourth run gave the same lines. In the first two runs 95 survived in place of 113, and the
check's proof of 95 had ended without an answer. Every run passed on 95, 108 and 113. ``stall_sweep``
was repeated on each from the check's own command (``+signoff_mutant=95``, ``108``, ``113``):
BENCH PASS, with the same 419 pulses. The same command with mutant 1 fails at cycle 13,983, on the
130th warp result. The four-state simulator also passes the run, with the SRAM models of the
sign-off's bench build.

============================  ====================================  ====================================
Figure                        Before                                After
============================  ====================================  ====================================
Bench runs                    9                                     10
Bench time, all runs          5.44 s                                4.79 s and 5.60 s (``stall_sweep`` 0.35 s)
Coverage, lines / branches    100% / 100%                           100% / 100%
Mutants, all                  28 of 30                              28 of 30
Mutants, control              18 of 20                              18 of 20
Survivors                     19, 28, 95, 108                       19, 28, 95, 108 (runs 1, 2)
                                                                    19, 28, 108, 113 (runs 3, 4)
============================  ====================================  ====================================

The mutant figures before the change are those of "Whole sign-off from a clean checkout"; the
check was not run on the old bench. The bench time is the sum of the wall times that the runs'
logs give, against a limit of 40 s.
The two runs after the change differ by the load of the machine, which is larger than the new
run's own 0.35 s.

With the hold cut to 40 cycles in a scratch copy of the bench, the run fails as it should::

    BENCH FAIL: cycle 566: no beat waiting on the output at the end of the ready hold

Mutant 95
---------

``row_last`` is read in two places only, and both are taken into registers only in an unstalled
``S_GEO_WINDOW`` cycle::

    816  assign outside_window = ... | ($signed({1'b0, row_last}) > p_wy_high);
    820  assign win_row_last   = row_last[6:0] - 7'(p_wy);
    823  if (~stall & (state == S_GEO_WINDOW)) begin
    824    geo_outside  <= outside_window;
    828    geo_row_high <= win_row_last;

``S_GEO_WINDOW`` is entered only from an unstalled ``S_GEO_CLIP`` (line 517). Reset and the
advance take the state elsewhere. The inputs of the reload change only in states that lie before
``S_GEO_CLIP``::

    640  p_height8 <= {pass_height - 9'd1, 3'b111};                        (S_PASS_INIT)
    798  edge_value[3] <= {iy4[16:8] + 9'(edge_low[3][8]), edge_low[3][7:0]}; (S_GEO_HIGH)
    800  if (~stall & (state == S_GEO_CLIP)) begin
    804    row_last <= clip_frame(edge_value[3], p_height8);

In every ``S_GEO_WINDOW`` cycle the design's ``row_last`` therefore equals
``clip_frame(edge_value[3], p_height8)`` as it stands, and the mutant's, loaded at the edge
before from the same unchanged inputs, equals it too. Stalls in ``S_GEO_CLIP`` or
``S_GEO_WINDOW`` only repeat that load. The two designs differ in ``row_last`` outside
``S_GEO_WINDOW`` alone, where nothing reads it, so no port can show the mutant.

``warp_row_last_check`` states both equalities for every ``S_GEO_WINDOW`` cycle after a reset,
with the mutant's register modelled beside the design's.

Mutant 113
----------

The mutant loads ``p_row_step_x`` in every ``S_PASS_INIT`` cycle, stalled or not::

    625  if (~stall) begin
    634    if (state == S_PASS_INIT) begin
    643      p_row_step_x <= 32'(slot_mat[p_slot][3]) <<< 3;

The last ``S_PASS_INIT`` cycle is unstalled, and both designs load the same value at its edge.
The step is read only by the row position's part sums, which are formed on every edge, and by the
next row position, which is taken only at an advance from the last block of a row::

    719  if (advance & (bx == 3'd7)) begin
    720    row_x <= row_x_next;
    753  row_x_low    <= part_sum(row_x[10:0], p_row_step_x[10:0], 1'b0);
    757  row_x_middle <= part_sum(row_x[21:11], p_row_step_x[21:11], row_x_low[11]);
    763  assign row_x_next = whole(row_x[31:22], p_row_step_x[31:22], row_x_middle, row_x_low[10:0]);

The sums agree again two edges after ``S_PASS_INIT``, long before the first advance, so no port can
show the mutant. ``warp_row_step_check`` models the mutant's step and sums and states that they
equal the design's from the first unstalled ``S_PASS_INIT`` after a reset on, outside
``S_PASS_INIT`` for the step, outside ``S_PASS_INIT`` and ``S_PASS_LOW`` for the low sum and
outside ``S_PASS_HIGH`` as well for the middle one.

The proof
---------

``make formal`` (which runs SymbiYosys on ``tb/formal/warp_seq_reloads.sby``) proved every
assertion by induction over 20 steps and reached both covers (a stalled ``S_GEO_WINDOW`` cycle
with a nonzero ``row_last``, and a stalled ``S_PASS_INIT`` cycle in which the two steps differ),
13 s in all::

    [build/formal/warp_seq_reloads_prove] summary: successful proof by k-induction.
    [build/formal/warp_seq_reloads_cover] summary:   reached cover statement ... warp_seq_reloads.sv:32.7-32.55 step 16
    [build/formal/warp_seq_reloads_cover] summary:   reached cover statement ... warp_seq_reloads.sv:86.5-86.65 step 21

Each property failed on a copy of the sequencer with the loaded value changed, ``row_last`` from
``edge_value[2]`` and ``p_row_step_x`` from ``slot_mat[p_slot][2]``::

    [run_prove] summary:   failed assertion ... at warp_seq_reloads.sv:28.7-28.42 step 16
    [run_prove] summary:   failed assertion ... at warp_seq_reloads.sv:78.7-78.36 step 3

The properties start from a reset and take the sequencer alone, with every input free. That is
the same start as the check's proof, which works from zeros.

Mutant 108
----------

The mutant opens the transpose buffer's clock gate on stalled edges whenever a write is pending::

    159  .en (rst | (~stall_copy_h & busy)),           gclk, every other register of the group
    166  .en (rst | (~stall_copy_h & write_pending)),  gclk_buffer, the transpose buffer alone
    244  assign write_pending = pipe_valid[DEPTH];

What the buffer writes (``pipe_valid``, ``pipe_half``, ``pipe_step`` and the lanes' ``value``
registers, lines 300, 455 and 446) is all clocked by ``gclk``, which is shut on those edges. The
extra writes therefore put into the half being filled the same values that the design writes at
the first unstalled edge, only earlier. The only reader is the vertical group, which loads a
column only on its own gated clock::

    155  .en (rst | (~stall_copy_v & busy)),
    458  if (step_row == 3'd0) begin
    460    column[row] <= tbuf[step_half][row][column_index];

``stall_copy_v`` and ``stall_copy_h`` are both ``stall_next`` registered under the same reset, so
the vertical group loads nothing on a stalled edge. At the first unstalled edge it could see the
early values only by loading from the half being written. The horizontal group fires into a half
only while ``half_hfill`` equals ``half_vstart`` and ``half_vbusy`` is low (hgroup line 232), and
the vertical group starts a half only once ``half_hfill`` differs from its ``half_vstart``
(vgroup line 233), which the last write of the block brings about (hgroup line 306). A load from
the half being written is thus an idle load, which is never marked valid and is replaced at the
block's first step. No port can show the mutant. This argument has no proof behind it, because a
property across both lane groups takes in their datapaths.

Not checked
-----------

* The gate-level runs of the new bench run (sign-off gatesim), because this tree holds no
  netlists. The run's pattern is fixed, and its variables are set at time zero.
* Mutant 108 rests on the argument above, not on a proof.
* The properties run in ``make formal``, which ``make signoff`` and CI call, not in the sign-off
  command's own checks.
* The stall reaches 11 of the sequencer's 20 states and 27 of a block's first 66 cycles, as
  measured by the scratch monitor, which is not part of the repository.
* Which of 95 and 113 is drawn depends on whether the check's proof of 95 ends in time, so the
  survivor list can change from run to run with no change to the design or the bench.
* Mutants 19 and 28 were left as they stand in "Equivalence tries on two surviving mutants".
