Closure and release 1.0
=======================

Run 008_release passed every sign-off check but rtl. This record covers what closed the rest and the
clean run of the release commit. Commit 1ffa43d was cloned into an empty folder, with ``build``
linked to an empty folder, and ``make signoff`` was run once on 2026-12-25 from 13:14 to 13:41 (26.5
minutes on 8 threads). The synthesized netlist (MD5 c9ac655afaf6), the routed DEF (MD5 cf2b04eb7baa)
and the released views equal those of the working tree on which the record was written (``signoff
run --record`` at 5bc6a36; the commits after it change only documents and the record). It gave
SIGNOFF PASS, and the project's own checks and the views passed after it. ``signoff run
signoff/gme.toml --release`` was then run on the same tree and gave SIGNOFF PASS as well (30 passed,
the same four not applicable, 22.8 minutes), with the release bars and the record compared.

The rtl check on the warp lanes
-------------------------------

The check left one partial-sum bit of each of three warp lanes unpaired and failed the seven sum
and carry registers that read them. The netlist around the bit was read first. In the synthesized
netlist of run 008 the flop is kept under its own name, is not merged, and is neither constant nor
a copy of another flop. Its data is a small function of the sign bits of taps 4 and 5, and a full
adder of the second tree reads it::

    DFFHQNx1 \u_warp.u_hgroup.g_lane[0].u_lane.part_q[4][16]$_DFF_P_ (.QN(_007324_), .D(_070107_))
    _070107_ <- NAND2x1 (A=_070104_, B=_055522_)
      _070104_ <- AND2x2 (NOR2 of two ORs, g_tap[4].coeff[7])
      _055522_ <- OR2x2  (g_tap[5].sample_late[7], g_tap[5].coeff[7])
    reader: FAx1 _089460_ .CI(_007324_)

The check reads the RTL with names that count over the whole unpacked array, left element
highest, so ``part_q[67]`` is element 4, bit 16, the same flop. Synthesis names it by element and
bit, and the check paired the two sides by value where the names differ. The data functions of
every lane register were evaluated on 4,096 random states (a bit-parallel simulation of the RTL
read by Yosys): the horizontal lanes' bit 67 loads a one in 3,989 of them, and the vertical lane's
bit 97 loads the complement of bit 73. Such bits are nearly constant or twins of another, and
pairing by value goes wrong on them; run 007 lost a different bit of the same array the same way.

Two changes were tried, both different from the local array of run 008:

* Synthesis settings that name array bits as the check does. With ``-arrays bits`` the lanes and
  the parity stores paired, but 316 other registers failed, in arrays with constant indexes whose
  rows synthesis joins differently from the check's reader (``row_word``, ``column``,
  ``row_delay*``, ``tap_late``). With ``-arrays registers`` 3,863 failed. Both were trial
  layouts, not kept.
* Packed declarations in the RTL, so that every bit has one name in both tools:
  ``logic [7:0][BITS-1:0] part_q`` in ``gme_warp_hlane`` and ``gme_warp_vlane``. On a trial
  layout the check then passed, 7 of 7 items, without any ``[[retimed]]`` entry.

The RTL change is commit 98583c3, the new freeze. It stores and reads the same values. The bench,
coverage and mutants were run on it in this run (below), and the rtl check itself records the
reason in its pass.

The candidate stores under [[retimed]]
--------------------------------------

The detector's candidate parity stores and ``u_lb.addr_q[5..6]`` stood under ``[[retimed]]``
with a reason that no record showed. The netlist shows the stores as plain enabled flops: each
bit has its own inferred clock gate under the instantiated candidate gate, whose enable is
``cand_write | rst``, and the inner gate's enable is ``cand_write`` and one slot of
``kept_slot``::

    parity_mem[0]: CLK <- clockgate$_1061 (ENA = _074863_ = AND2(_063578_, _074857_))
                          <- u_detector.g_cand[0].u_gate.u_icg (ENA = OR2(_074857_, rst_detector))
                   D   <- INVx1 <- centre_rowp[0]

Nothing there is retimed. The cause is the same naming: ``logic parity_mem [2]`` has one-bit
elements, so the check's flat name ``parity_mem[0]`` is element 1, while synthesis calls element
0 ``parity_mem[0]``. The names matched with the elements swapped, so each store was compared with
the other slot's, and the address bits that read the stores failed with them. ``parity_mem`` is
now a packed vector (same commit), the entry is removed, and the check pairs them. The reset term
in the candidate gate's enable is the rule that every gate enable includes its unit's reset; the
stores have no reset and their data enable holds them, so it changes no value.

Surviving mutants
-----------------

Run 010_backpressure added the ``stall_sweep`` bench run and the properties of ``make formal``.
In this run the survivors are 19, 28, 108 and 113. Mutant 95 was settled by the check's own proof
and replaced by 113, which ``make formal`` proves unobservable. 108 rests on the argument in run
010_backpressure, and 19 and 28 on that of run 009_mutant_survivors.

Hold at scan_in in the fast model
---------------------------------

The FF model's session reported -1.11 ps of hold from ``scan_in[0]``. The cause was not the
driving cell. The port budgets count from the clock tree's mean arrival, which the constraints
compute when they are read (``at_mean_arrival``), and the session read the constraints before the
parasitics, so that arrival lacked wire delay and came out 8.7 ps early. Read in the other order,
the same layout (run 008) gave +7.63 ps, with and without the driving cell, and the model file
was the same byte for byte. ``flow/views.tcl`` and the model check now read the parasitics first.
No layout change was made, because the block meets hold at ``scan_in`` in every session that
reads its parasitics. In this run the model check gives +20.41 ps at ``scan_in`` and +6.83 ps at
the stream inputs at FF, the same in the block and in the model.

make signoff
------------

``scan-sim``, ``xsim`` and ``port-skew`` are required like the other project checks, with
``formal`` added; a missing or failing one fails ``make signoff``.

Lines from the run
------------------

::

    synthesis: 79166 cells, 24813.2 um2, 10 s, H_LANES=2
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 26 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 50 s
    PASS  bench        13 of 13 items passed, 65 s
    PASS  grid         7 of 7 items passed, 133 s
    PASS  design       14 of 14 items passed, 135 s
    PASS  crossings    4 of 4 items passed, 139 s
    PASS  coverage     10 of 10 items passed, 164 s
    PASS  equiv        6 of 6 items passed, 181 s
    PASS  placement    4 of 4 items passed, 277 s
    PASS  lvs          7 of 7 items passed, 411 s
    PASS  parasitics   3 of 3 items passed, 421 s
    PASS  electrical   13 of 13 items passed, 421 s
    PASS  corners      11 of 11 items passed, 424 s
    PASS  slack        36 of 36 items passed, 426 s
    PASS  macros       15 of 15 items passed, 604 s
    PASS  power        3 of 3 items passed, 992 s
    PASS  rtl          7 of 7 items passed, 993 s
    PASS  exceptions   3 of 3 items passed, 1068 s
    PASS  constrained  19 of 19 items passed, 1070 s
    PASS  clocks       10 of 10 items passed, 1070 s
    PASS  sdc          20 of 20 items passed, 1070 s
    PASS  drc          3 of 3 items passed, 1112 s
    PASS  ir           2 of 2 items passed, 1164 s
    PASS  mutants      2 of 2 items passed, 1244 s
    PASS  routing      6 of 6 items passed, 1250 s
    PASS  gatesim      20 of 20 items passed, 1254 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gme: 30 passed; not applicable: frozen, antenna, levels, faults
    lef-readback: PASS
    model-check: PASS: SS PASS (15 of 15 judged rows within 1.0 ps); FF PASS (15 of 15 judged rows
            within 1.0 ps)
    check_floorplan: PASS
    vt share: 90216 cells, LVT 37245, RVT 52971, SLVT 0 (0.00%, limit 25%)
    equivalence: PASS (equivalent, exit 0) build/layout/final.v
    SCAN PASS: 16 chains return 1664 bits each after their lengths, 3264 cycles
    X check passed: control outputs known for 200 cycles after a 16-cycle reset, two status packets out
    port-skew: PASS at ss ff (build/layout/final.def, bound 30 ps)
    signoff: sign-off and project checks ran, none failed; verdict: SIGNOFF PASS gme: 30 passed; not
            applicable: frozen, antenna, levels, faults

The release run printed the same check lines and figures, and ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gme: 30 passed; not applicable: frozen, antenna, levels, faults

CI (``.ci/run``) passed all nine steps on 1ffa43d in 11.3 minutes from a clean clone with an empty
HOME, while the release run went on beside it.

Before and after
----------------

===============================  ==================================  ==================================
Figure                           Run 008_release (362f515)           Run 011_release (1ffa43d)
===============================  ==================================  ==================================
Verdict                          SIGNOFF OPEN, rtl                   SIGNOFF PASS
rtl check                        5 of 6, 7 registers differ          7 of 7, no [[retimed]] entry
Pending rows                     1 (tool:)                           none
Setup slack, SS func             +28.8 ps                            +40.2 ps
Hold slack, FF                   +7.8 ps                             +8.1 ps
Model session hold, FF           -1.11 ps (scan_in)                  +6.83 ps (stream inputs)
Synthesized cells                78,889                              79,160
Placed cells                     91,038                              90,216
Utilization (own check)          52.5%                               52.3%
Power at TT                      33.1 mW                             33.0 mW
IR drop at TT                    1.30%                               1.37%
Port skew (sign-off)             11.0 ps                             8.8 ps
Mutants                          28 of 30, 18 of 20                  28 of 30, 18 of 20
Survivors                        19, 28, 95, 108                     19, 28, 108, 113
Bench runs                       9                                   10
Abstract blockage rectangles     96,097                              1,296
===============================  ==================================  ==================================

Not checked
-----------

* The SRAM timing and power rest on the typical view and the specified figures.
* 134 compare points of the rtl check rest on random cycles.
* The timing models were checked against the block in the same tool that wrote them, not in an
  independent timer.
* The frame rate uses the largest fitter start-up that the bench measured.
