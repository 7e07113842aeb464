Synthesis by lane count
=======================

The whole design was synthesized at the slow corner for each lane count, to see what the warp
filter lanes cost. All three runs read the same copy of the RTL, taken on 2026-12-25 at 03:49 UTC
over commit 41d0a24. At that time the top, the front end, the output unit and the warp unit were
still uncommitted working files (MD5 of the concatenated file list: 70be04c5fdd74874f643544e034541f9). Each run used
8 threads and the flow constraints, with the command::

    make synth H_LANES=N SYNTH_DIR=build/synth/lanesN RTL_FILES="<copy of the design.json files>"

Results
-------

The area includes the six SRAMs (11,695.4 um2). The slack is the synthesis estimate of the laid-out
netlist, which counts the buffers that layout adds to 88 to 129 heavy nets. The timing report of the
unbuffered netlist gives worst slacks of -142, -189 and -113 ps. Run time is that of synthesis alone.

======== ======== =========== =========== ============ ================ =========== ==========
H_LANES  Cells    Registers   Clock gates Area (um2)   Logic area (um2) Slack (ps)  Time (s)
======== ======== =========== =========== ============ ================ =========== ==========
1        78,440   22,157      818         23,908.4     12,213.0         -21         12
2        74,443   22,421      1,060       23,799.6     12,104.2         -20         13
3        82,984   23,709      1,096       25,002.6     13,307.2         -21         15
======== ======== =========== =========== ============ ================ =========== ==========

Notes
-----

* Every count is well above the 54,000 cells of the first floorplan, because the 22,000 registers
  and their enables dominate. The outline will be resized at RTL freeze.
* H_LANES = 1 comes out larger than 2. Its run warns that ``row_buffer`` in the warp fetch unit is
  read without a driver (bits 0 to 479), so that configuration of the RTL is not yet complete and its
  figures are not meaningful.
* The clock gates are the ``gme_clock_gate`` instances plus those that synthesis infers for enables
  shared by 16 bits or more.
* The latest path by the estimate runs from a register to an output port (``s_axis_tready`` or
  ``m_axis_tvalid``). The estimate adds a clock-tree latency at the launching register, while the
  port budgets of sign-off count from the mean clock arrival, so these misses are expected to close
  in layout. The worst register-to-register path of the unbuffered report runs through the warp
  coefficient selection (``u_warp.u_hgroup.sx`` to ``g_lane[1].u_lane.coeff_q``), 15 cells deep.
