Brezno-GME design review
========================

The plan and its limits were reviewed by reading concrete cases through them.
Each row gives the failing case, its severity, the fix now in the specification
(or the reason for none), and the bench run or layout run that covers it. Bench
runs are named by their plusarg (``+test=NAME``).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - If ``m_axis_tready`` reached logic only through a flop, the output register
       could not tell a transfer from a hold, so a beat would be sent twice (ready
       high) or lost (ready low).
     - high
     - ``m_axis_tready`` drives only the output register's load enable and the skid
       buffer's read side at the south edge.
     - ``backpressure``, ``window_pause`` (every beat checked, none lost or
       repeated); ``m_axis_tready`` paths in placed timing at SS
   * - R2
     - A 790 ps register-to-register budget ignored SDFH clock-to-output and setup,
       uncertainty and derates; lane stages would miss by about 100 ps.
     - high
     - Budget restated at 690 ps (LVT flops) and 650 ps (RVT); stages sized to 650 ps.
     - placed timing at SS with scan flops, gates, OCV and uncertainty
   * - R3
     - The first frame after reset gives no model; a pass waiting for entry 0
       would block the window load and hold ``s_axis_tready`` low for good.
     - high
     - The fitter always writes entry 0, with a model or as no model; a pass on an
       empty or unfilled entry ends at once with a PASS packet.
     - ``model_edges``
   * - R4
     - Frame N+1's configuration and luma, arriving while frame N's last pass runs,
       would change frame N's rate weights, feature SRAM and ``u_corr``.
     - high
     - Configuration banked by tag bit 0; row 0 of frame N+1 waits for matcher and
       fitter of frame N; a bank is reused only after its FRAME_END.
     - ``overlap``
   * - R5
     - Model B's shear parameters reached the vertical lane while block 63 of pass A
       was still being filtered.
     - medium
     - A pass token travels with the first block of each pass; lane groups and the
       gain accumulator switch parameters on its arrival.
     - ``workload`` (two different models a superblock, every block checked)
   * - R6
     - Five local maxima in one 16-sample word need 21 line-buffer accesses in 16
       cycles, so the detector would stall in texture.
     - medium
     - At most two stored corners a 16-sample word and 16 a row, in the
       specification and the model.
     - ``frames`` (a high-texture frame 480 samples wide, records checked)
   * - R7
     - Reset reached the ports a cycle after the units, and gated units could keep
       random control state through reset.
     - medium
     - The synchronizer output clears ``s_axis_tready`` and ``m_axis_tvalid`` a
       cycle ahead of the unit copies; every clock-gate enable includes the reset.
     - ``resets``; the four-state reset simulation
   * - R8
     - A long window wrote into the translational errors; width 481 to 512 ran into
       the candidate words; a short luma row was already in the detector.
     - medium
     - Range checks drop a packet whole; streamed writes stop at the type's length;
       short packets cancel their pass or abort their frame.
     - ``errors``
   * - R9
     - Sign-off adds the specified SRAM power to the fakeram Liberty's own
       placeholder power, counting 33.5 mW instead of 14.5 mW.
     - medium
     - Run-time Liberty copies without power groups for the flow and sign-off.
     - sign-off power and ir checks (first full pass)
   * - R10
     - A 53% outline sized from the synthesized netlist ends at 63 to 72% once
       scan, the clock tree and repair are in.
     - medium
     - Utilization is measured on the routed database, and the outline is sized at
       RTL freeze from the first full pass.
     - the project's utilization script on each routed database
   * - R11
     - The locked cell count (108,000) is twice the estimate.
     - high (as raised)
     - No change: the limit is a ceiling, and synthesis settings move the count by
       half. ``H_LANES`` is chosen from the first synthesis.
     - first synthesis for ``H_LANES`` = 1, 2, 3 (runs/)
   * - R12
     - With one model a superblock the margin to 70 cycles a block was 0.3 cycle.
     - medium
     - Blocks start as soon as their own rows are written, so a superblock's loads
       overlap the previous superblock's last pass.
     - ``one_model`` (prints its own cycles a block)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A block result produced while the arbiter sends the fitter's model packet
       would be taken by nobody, because the evaluator's stall was the shared skid
       buffer's not-full.
     - high
     - The evaluator has its own two-beat result buffer ahead of the arbiter, and
       its registered not-full is the stall.
     - ``window_pause`` (a model packet meets running block results)
   * - S2
     - A short or dropped luma row left the frame unfinished, so row 0 of the next
       frame waited for ever; an entry 0 pass sent before the last luma row could
       block the luma it needs.
     - high
     - A short or dropped row aborts the frame (MODEL status 3, SRAMs released);
       an entry 0 pass whose frame's luma has not ended ends with PASS reason 3.
     - ``errors``, ``model_edges``
   * - S3
     - Only the first block row waited for its window rows, so after a DMA pause a
       later block row could read rows of the previous window.
     - high
     - Every block waits until all window and source rows it reads are written for
       its own pass.
     - ``window_pause`` (600-cycle pause inside a window)
   * - S4
     - A legal model (y' = 0.0625 x + 1.125 y) needs 81 window rows, and row 80
       would read the stored translational errors as samples.
     - medium
     - The window origin is in the WINDOW header; a block whose footprint leaves
       the window reads nothing and is reported out of window, outside the gain.
     - ``model_edges``
   * - S5
     - A stall that begins with an SRAM read in flight would let the next address
       replace the data before it is used.
     - medium
     - Returning read data is kept in a holding buffer while stalled, and load
       writes do not disturb it.
     - ``window_pause`` (ready low 30%), ``backpressure``
   * - S6
     - With two banks and no release rule, frame N+2's configuration and model
       could overwrite frame N's bank while frame N is still being scored.
     - medium
     - A bank is free only after its FRAME_END has been processed; frame N+2's
       CONFIG waits for it, and the host sends all of frame N before frame N+2.
     - ``overlap``

Closure review
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The register-by-register comparison of the layout with the RTL left one
       partial-sum bit of each of three warp lanes unpaired (``part_q[67]``,
       ``part_q[97]``) and failed the seven sum and carry registers that read
       them. The RTL reader names the bits of an unpacked array by flat index,
       synthesis by element and bit, and pairing by value fails on bits that are
       nearly constant or complementary.
     - medium
     - ``part_q`` in ``gme_warp_hlane`` and ``gme_warp_vlane`` is a packed array,
       so every bit has one name in both tools.
     - sign-off ``rtl`` check, run 011_release
   * - C2
     - The detector's candidate parity stores and ``u_lb.addr_q[5..6]`` failed
       the same comparison and stood under ``[[retimed]]``. Their one-bit
       elements took the same names in both tools with the elements swapped, so
       each store was compared with the other slot's.
     - medium
     - ``parity_mem`` is a packed vector; the ``[[retimed]]`` entry is removed.
     - sign-off ``rtl`` check, run 011_release
   * - C3
     - The FF timing model's session reported -1.11 ps of hold from ``scan_in``,
       and the integration notes asked the top to deliver it late. The session
       read the constraints before the parasitics, so the clock's mean arrival,
       from which the port budgets count, lacked wire delay.
     - medium
     - The model sessions read the parasitics first. The models are unchanged,
       and every input meets hold in them at SS and FF.
     - ``make model-check``, run 011_release

ECO review (release 1.3)
------------------------

Findings of the review of the plan of the release 1.3 ECO (plan, Functional ECO of release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A netlist-driven patch would bring the resynthesized netlist, which has no
       scan, into the routed database: the 16 ``scan_out`` ports driven low, the
       chain buffers dead, the new gates' test enables tied low, while ``equiv``
       and ``rtl`` still pass, since they compare with ``scan_en`` at 0.
     - high
     - Only the changed registers' fan-in cones and the new registers come in; new
       flops are swapped to scan cells and stitched into the existing chains, and a
       new gate's test enable joins ``scan_en``.
     - ``make eco-scan-patch`` and ``make eco-scan-final`` (chain check and scan
       shift of all 16 chains before routing and at the end), runs 016_eco and
       018_release
   * - E2
     - Editing the frozen design in place would lay the new RTL out afresh: the
       ``frozen`` placement would fail on nearly every cell, the locked bench would
       fail the lock check, and release 1.2 would no longer sign off.
     - high
     - ``rtl/``, ``tb/``, ``tests/cases/``, ``model/`` and ``signoff/gme.toml``
       stay as in release 1.2; the patch lives in ``eco/`` and make applies it to a
       copy; ``signoff/gme_eco.toml`` has its own ``[frozen]`` section and goals.
     - ``make signoff`` from a clean checkout: release 1.2 SIGNOFF PASS with its
       routed DEF's MD5 35467e01453c, and ``frozen`` applicable and passing in the
       ECO's sign-off, run 018_release
   * - E3
     - With a best count of 9 and ``min_inliers`` of 0, 3, 4, 10 and 63, a compare
       that rejects at equality, a stuck low bit of the field or a clamp written as
       "0 means 3" gave the same results as the right design.
     - high
     - Cases on the acceptance boundary (``min_inliers`` equal to a frame's best
       count and one above), best counts that set each field bit both ways (31, 32,
       62, 63), values 1 and 2 on a frame with a best count of 2, and 3 on a frame
       with exactly 3.
     - the ``min_inliers`` bench run, seen to fail on scratch variants with an
       off-by-one compare, each stuck field bit and no clamp (ECO notes, run 016_eco)
   * - E4
     - Sign-off's ``frozen`` check reads a DEF; with the router's own database as
       its start it could not run and would fail.
     - medium
     - ``start`` is release 1.2's routed DEF, the file whose MD5 the ECO stage
       checks before it starts.
     - ``frozen`` applicable and passing (11 of 11 items) in the ECO's sign-off,
       runs 017_release and 018_release

Derivative review (release 2.0)
-------------------------------

Findings of the review of the plan of the release 2.0 derivative (plan, Derivative of release 2.0).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Built from the same sources with no rename, the derivative's LEF macro,
       Liberty cell, GDS structure, netlist module and SDC design would all be
       ``gme``, 234.7 um square, beside release 1.3.1's ``gme`` of 222.75 um; one chip
       library can't hold two macros of one name. ``gme-lc`` can't be the name,
       since a hyphen is no Verilog identifier.
     - high
     - The derivative's hand-off views name the cell ``gme_lc``; the RTL's module and
       the locked bench keep ``gme``. Sign-off refuses a layout named otherwise than
       the design's top (run 019_lc), so the views are renamed after the flow writes
       them (``make lc-renamed-views``).
     - the rename check (each renamed view names ``gme_lc`` and differs from the
       flow's view by the name alone: LEF, both Liberty models, both constraints,
       GDS, netlist, parasitics) and the read-back of the abstract, models, netlist
       and constraints under ``gme_lc``; ``make rename-check-try`` in CI, which sees
       the check fail on views that still say ``gme`` and on a moved pin; sign-off
       of the layout the views come from, run 019_lc
   * - D2
     - The first cut put the detector in the south arm's west part with the fitter,
       front end and model table (about 73% full there), and left the north band
       at about 15%, while the new notch moves about 2,000 um2 of room from the
       south arm to the north band.
     - high
     - The detector goes in the north band, below and between the feature SRAMs,
       with its line-buffer side beside ``u_lb``; the plan states each region's
       cell area against its free area.
     - the region table of the first placement and of the routed layout (plan,
       Derivative of release 2.0), held by the floorplan check of the derivative to
       70% a region and half of each planned unit in its region; ``doc/layout_lc.png``
   * - D3
     - Release 1.2's feed points are a fixed list; on the derivative's notch the VSS
       points at (137.5, 137.5) and (187.5, 137.5) fall in the notch, where there is
       no strap, so the ``ir`` check could not run on a copied list.
     - medium
     - The derivative's feed points are written from its own outline by the same
       rule (``make lc-feed-points``: every 50 um bump site of each rail inside the
       core and outside the notch, on a strap of its rail).
     - the floorplan check's ``sources`` item on the derivative, seen to fail on a
       point in the notch and on one off its strap (``make lc-feed-points-try``, in
       CI); sign-off's ``ir`` on the new list, run 019_lc

Release 1.4 review
------------------

Findings of the review of the plan of release 1.4, release 1.3's function on release 1.2's outline
(plan, Re-implementation of the standard macro (release 1.4)).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The chip's tree is balanced to release 1.2's mean insertion delay (296.7 ps
       at SS, 178.4 ps at FF). The same scripts on the same outline gave 272.5 and
       167.3 ps in release 1.1, so a tree built anew can move about 11 ps at FF,
       more than the 7 to 9 ps of FF hold that every release has had; after the
       views are swapped the interface paths would miss hold until the chip's tree
       is rebalanced.
     - high
     - Release 1.4's mean insertion within 10 ps at SS and 5 ps at FF of release
       1.2's, set at the tree's root and trunk if needed; a figure outside is
       listed and the integration notes say the top must rebalance.
     - ``make r14-insertion-check`` (the port-skew script on sign-off's
       parasitics, which gives release 1.2's figures again): 288.7 ps at SS
       (-8.0) and 179.6 ps at FF (+1.2), inside, so neither root nor trunk was
       changed; ``make r14-insertion-check-try`` sees it fail against release
       1.1's figures; run 021_r14
   * - P2
     - Sign-off has no abstract check for a block, so nothing compared release
       1.4's LEF or Liberty pins with the views that the chip already uses; and
       ``[frozen]`` reads release 1.2's routed DEF, which a variant build does
       not make and nothing checked, so a fresh checkout would fail ``frozen``
       and a changed shared script could move both sides of the comparison.
     - high
     - Make builds release 1.2's routed DEF and checks its MD5 before release
       1.4's sign-off (``start-check``); an own check holds release 1.4's LEF
       (size, class, site, pins) and the Liberty pin and bus lists to release
       1.2's committed views (``make r14-abstract-check``).
     - ``frozen`` passing (8 of 8 items) in release 1.4's sign-off, run 021_r14,
       and in the clean run 022_release; ``make abstract-check-try`` in CI, which
       sees the check fail on a copy with one signal pin moved and on a model with
       one pin renamed
   * - P3
     - Of five layouts of this netlist, one fell back in the rtl check (run
       019_lc, 234.5 um), and release 1.4 exists only to be signed off.
     - medium
     - Release 1.4's first layout is run e of run 018_release, which laid these
       sources out with this flow on this outline and passed; a fallback on the
       layout chosen for the design's reasons would be listed as in release
       1.3.1, with no layout or setting changed to get past the check.
     - the first layout is byte-identical to run e's at every stage (final DEF
       MD5 bbc9b5c649fa), and the rtl check passes on it (7 of 7 items) in
       release 1.4's sign-off, run 021_r14
   * - P4
     - Release 2.0's four layouts of this netlist routed to 14,972 to 15,108 um2,
       52.4 to 52.9% of this outline's free area, and the floorplan check tested
       only the upper bound, so 52.45% would have passed unseen.
     - medium
     - Release 1.4's floorplan check holds both ends of 52.5 to 53.5% at the end;
       the outline is the slot's and no cell is added or removed to move the
       figure, so a figure below would be listed with its cause.
     - ``make r14-check-floorplan-final``: 52.74%; ``make r14-utilization-try``
       in CI sees the final check fail on the placed figure (51.43%), below the
       band
   * - P5
     - CI took 9 minutes with release 1.2's and 1.3's steps and 16 with release
       2.0's; release 1.4's placement, floorplan check and early sign-off would
       add about 5 more.
     - low
     - Release 1.4 takes the derivative's synthesized netlist where the two
       synthesis stamps are byte-identical, and its placement steps run beside
       the derivative's.
     - CI's time on the release commit (run 022_release)

Release 1.5 review
------------------

Findings on release 1.4 at its ports and in its sign-off, each mended in release 1.5. Release 2.0
reads release 1.5's sources, so Q1 to Q3 are mended there too (run 024_lc); it keeps ``scan_en``
untimed (Q4 stays open for it).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - A frame whose last luma row is lost (its type corrupted, code 1) or never
       sent keeps its bank after its ``FRAME_END``; the next ``CONFIG`` for that
       bank waits ahead of every packet that could end the frame, and the input
       stalls until reset.
     - high
     - A ``CONFIG`` that waits for a bank holding another tag aborts that tag's
       luma frame in progress (host rules: no later packet of the tag can come).
     - ``bank_hold`` segments 0 and 1; the run stalls on release 1.3's front end
       (``eco/README.rst``, run 023_r15) and on release 2.0's earlier sources
       (``make lc-bank-hold-try``, run 024_lc)
   * - Q2
     - With that abort, a ``CONFIG`` that waited would be written without its field
       check (code 2 ran only when the bank was free at the check).
     - high
     - The field check runs whatever the bank's state, and a held ``CONFIG`` that
       fails it still waits for the bank first, so the order "the hold, code 5,
       code 2" holds.
     - ``bank_hold`` segments 2 and 3; a scratch front end with the abort and the
       old check fails segment 2
   * - Q3
     - Packets of a tag taken after its ``FRAME_END`` while its luma is in
       progress: a pass or a second ``FRAME_END`` still queued when the next tag's
       ``CONFIG`` takes the bank uses that tag's ``w_dist``, frame size and
       ``model_cost``, and its sums reach the next tag's GAIN.
     - high
     - At ``FRAME_END`` the bank stops holding the tag for its ``MODEL``,
       ``SOURCE``, ``WINDOW`` and ``FRAME_END`` packets, which are code 2
       (interface notes, FRAME_END), so every pass of a tag precedes the
       completion that frees its bank.
     - ``bank_hold`` segments 4 to 6; a scratch front end with only the wait's
       mends fails segment 4
   * - Q4
     - ``scan_en`` is held by case analysis in both sign-off modes, so no path from
       it is timed; its 40% budget bounds nothing, the port check passes it, and
       the released models have no arc for it.
     - medium
     - Release 1.5's shift mode leaves ``scan_en`` free at the shift clock, and its
       models are written without the case analysis.
     - sign-off's slack in ``shift`` at SS, TT and FF (run 023_r15): 25,219
       endpoints from the port, +1.6 ns of setup at SS, +30.6 ps of hold at FF; the
       model check compares the models' ``scan_en`` arcs with the block
   * - Q5
     - The new netlist's tree came out one level deeper at the top, 26.5 ps later at
       SS and 14.6 ps at FF than the slot's insertion delay.
     - high
     - At most 100 um between tree cells (``flow/variant_15.mk``), decided by four
       trial trees.
     - ``make r15-insertion-check``: 304.5 and 182.3 ps, within 10 and 5 ps
   * - Q6
     - On the release layout the rtl check falls back as on release 1.3.1's
       netlist and reports 28 registers of ``u_detector.u_fast`` as different; the
       first layout of the same netlist passed it.
     - medium
     - As P3 and release 1.3.1: a 'tool:' row in ``signoff/pending``, with no
       layout or setting changed to get past the check; ``make r15-eqcheck``
       stands in.
     - two runs of the check on the release layout (run 023_r15), sign-off's
       equiv and ``make r15-eqcheck``
