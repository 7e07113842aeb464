Release 1.5: the bank-hold mends, scan_en timed, and the fitter's worst start-up
=================================================================================

This record holds the runs of 2026-12-27 behind release 1.5 and the interface and plan changes made
beside it.

The fitter's worst start-up
---------------------------

The plan's frame rate (Throughput, Frame rate) counts the fitter's start-up, from the last luma beat
of a frame to its MODEL packet. Its worst case was derived from the RTL (release 1.3's sources, which
release 1.4 lays out) and then measured on a case built to reach it. Each term starts where the one
before it ends:

==========================================  ==================================  ==========
Term                                        Where                               Cycles
==========================================  ==================================  ==========
Last beat through the input buffer and      front end skid buffer, ``ST_LUMA``  65
the luma register (32 samples a beat)       serializer, detector input
Detector's last group and the virtual       detector group sequencer, 16        529
groups of rows H and H+1, at W = 480        slots a group: 16 (W/16 + 3) + 1
Matcher, 256 current features, each         one record a cycle, 3 SRAM + 1      66,571
reading all 256 previous records            stage: 256 (256 + 4) + 11
Fitter, N = 256 pairs, 64 hypotheses,       draw 11, fetch 7, solve 174,        31,130
three refits, no exit taken                 score N + 9; refit N + 259; rest
                                            N + 17
Total                                                                           98,295
==========================================  ==================================  ==========

Every early exit (a late or early record in the matcher, a degenerate draw, a zero determinant, a
refit or final status that stops) only shortens a term, and no term waits on data otherwise: the
divider always takes 27 steps and the multiply-accumulate is a fixed five-stage pipeline. The figure
assumes the output ready and no other packet ahead of the MODEL packet at the output (one warp and
one STATUS packet could add about 4 cycles), and no load-stream traffic holding the last luma row.

Two scratch simulations, not committed, checked it. The bench's ``frames`` run gave its 47,041
cycles again, and a probe bound into the block split its 480-wide frames into 65 and 529 cycles as
above and its fitter (N = 180, 48 hypotheses, one singular, three refits) into the formula's 19,498.
A case built to the worst case (480 x 270 frames, 256 dots moved by one sample, radius 63, ratio
16, 64 hypotheses, three refits, a seed for which no hypothesis is degenerate or singular and every
refit runs; the reference model gives 256 features, 256 pairs, status 0 and 256 inliers) passed the
bench with its MODEL packet 98,295 cycles after the last luma beat, at 833 and at 889 ps.
The bench counts from the last luma beat accepted at the port, which for a frame that another frame
follows is the next frame's row 0 header in the input buffer; from the frame's own last beat, the
47,041 of ``frames`` is 47,111.

With 98,295 cycles a 2160p frame with two models takes 17,127,735 cycles, 15.22 ms at 1.125 GHz
(65.7 frames a second) and 14.27 ms at 833 ps (70.1 frames a second).
