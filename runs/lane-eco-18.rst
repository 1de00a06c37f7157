===================================================================
lane-eco-18: lane on its goal outline, new scan and output budgets
===================================================================

.. image:: figures/lane-eco-18.png

Run lane-eco-18 rebuilt the lane of commit 27517d8 from synthesis through
routing, its timing ECO and its routed views, with `make lane` at 14 threads.
The build folder of run lane-eco-16 had been lost with its machine. The
picture shows the placement density of the lane after the ECO, with the
elastic buffer in the west half.

Changes
=======

Three changes went into this build, each aimed at a miss of run lane-eco-16.

* Outline. The floorplan generator now takes the die-area goal frozen with the
  RTL, 157.248 x 66.960 um (core 155.52 x 64.80 um), where it used to derive
  a smaller strip from the synthesized area. The routed lane had held 68.6% of
  the old core against the 58% target.
* Scan inputs in functional mode. Paths from scan_in to the rx_fclk flops, and
  from those flops to scan_out, take a bound of four core periods, as the top
  gives the same paths. The one-period crossing bound had left about 41 ps for
  the delay cells that shift-mode hold puts on scan_in, so one hold path and one
  functional setup path stayed open.
* Shift outputs. The core-side outputs (row_data, cfg_rdata and the row and
  link flags) are timed in shift mode from the clock at the pin, through
  `against = "pin"` in the sign-off configuration. They were timed from the
  mean arrival of all scan_clk registers, which lies on the link tree, about
  240 ps behind the core_clk tree that launches them.

Build
=====

The table gives the time of each step.

================================ ===========================================
Step                             Time and result
================================ ===========================================
Synthesis                        2 min, 22,709 cells as before
Floorplan and placement          7 min, 43.0% of the core before delay cells
Clock tree and shift pass        7 min, 9,323 delay cells in the shift pass
Global routing and shift pass    6 min, 0 overflow, M2 40.5% used
Detailed routing                 111 min at 14 threads, 0 violations
Timing ECO                       56 min
Routed views, three corners      2 min
================================ ===========================================

Detailed routing took longer than run lane-eco-16's 107 min at 8 threads,
because its last five iterations, with fewer than 70 violations each, ran on
one thread. The ECO found 1,522 shift-mode hold endpoints below its margin
(worst -147.7 ps) and routed 2,838 nets again. Its routing stopped once with
DRT-1231 (no access point at u_buffer.g_row[7].row_samples[36] SE), and the
script removed the wires of 196 nets around the pin and routed again. The
router's own count ended at 428 markers, which neither the sign-off command's
routing check nor its DRC found.

Sign-off
========

The whole run (``signoff run signoff/bf_lane.toml --record``, -j 4, 42
minutes) passed 24 checks and read::

   FAIL  clocks       8 of 10 items passed, 1036 s
           fail slew/func/TT: 60.391 ps (at most 60), u_capture.rise_frame$_DFF_P_/CLK; 2 of 6982 pins over
   OPEN  slack        36 of 39 items passed, 282 s
           fail output_hold/shift/SS: -0.14924 ns (at least 0), u_fft.u_delay_real[2]$_DFF_P_/QN to scan_out[1]; 2 of 106 endpoints miss
   SIGNOFF FAIL bf_lane (not signed off): 24 passed; failed: clocks; open: slack

The clock slew item had no pending row when the run started. It now has one
(bf_lane:clocks), and ``--only clocks`` then read OPEN. The table compares
the run with run lane-eco-16.

=========================== ============================== ===============================
Figure                      lane-eco-16                    lane-eco-18
=========================== ============================== ===============================
Setup func SS               -36.7 ps (scan_in[2] to SI)    +6.6 ps (u_correct.shadow)
Hold func SS / TT / FF      +61.7 / +38.4 / +12.2 ps       +69.5 / +39.1 / +12.6 ps
Output hold shift SS        -130.8 ps (103 of 106)         -149.2 ps (2 of 106)
Output hold shift TT / FF   -95.5 / -78.8 ps               -106.8 / -84.4 ps
Hold shift SS / TT / FF     -50.9 ps (SS)                  +55.2 / +27.1 / +6.7 ps
Clock slew TT               within 60 ps                   60.4 ps on 2 pins
Die                         145.584 x 62.640 um            157.248 x 66.960 um
Utilization (checks/)       68.6% (lane-eco-14)            59.07%
Cell area                   5,965 um2                      5,953 um2
Power                       6.8 mW                         6.7 mW
Static IR drop              pass                           pass
DRC, routing check          pass, pass                     pass, pass
=========================== ============================== ===============================

What is left
============

The two output misses are scan_out[0] and scan_out[1], the ends of the two
core_clk chains. Their flops sit on the core_clk tree like the other
core-side outputs, but the build kept the mean reference for every scan_out
port. Timing them from the pin as well is a change of the shift constraints,
which feed the lane's clock tree and hold passes, so it waits for the next lane
build. The top was being built on this lane's views, which that change would
have made stale.

The clock slew miss is at the capture flops, which hang on an early buffer at
the rx_fclk root (flow/post_cts.tcl). The wider strip lengthened that buffer's
net, and 0.4 ps over the limit is left. A stronger early buffer is the fix for
the next build.

Other checks on this lane: ``make scan-sim`` (lane part) passed, 5 chains
flushed in 1,671 shift cycles; ``checks/scan_select.py`` passed with SE at 0
on all 6,980 scan flops; ``checks/lane_utilization.py --stage 7_eco`` read
59.07%; the four-state reset simulation passed. The flat checks need a routed
top on this lane and were not run.
