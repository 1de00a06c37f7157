====================================================================
lane-eco-20: scan outputs from the pin, stronger capture-flop buffer
====================================================================

.. image:: figures/lane-eco-20.png

Run lane-eco-20 rebuilt the lane of commit 1a741e6 from its clock tree
through routing, its timing ECO and its routed views, with `make lane` at 14
threads, on the placement of run lane-eco-18 (the build cache kept it). The
picture shows the placement density of the lane after the ECO.

Changes
=======

Both changes are aimed at the two items that run lane-eco-18 left open.

* scan_out[0] and scan_out[1], the ends of the two core_clk chains, are timed
  in shift mode from the clock at the pin, as the other core-side outputs are
  (constraints/bf_lane.shift.sdc). They had kept the mean scan_clk arrival,
  which lies on the link tree, and missed output hold by 149.2 ps at SS.
* The capture flops' early buffer is a BUFx12 (was BUFx4,
  flow/bf_lane/config.mk). The placer puts the two frame flops about 60 um
  from the eight data flops at the west edge, and the BUFx4 at their centre
  gave 60.4 ps of clock slew at the frame flops at TT.

Build
=====

================================ ===========================================
Step                             Time and result
================================ ===========================================
Clock tree and shift pass        7 min
Global routing and shift pass    6 min, 0 overflow
Detailed routing                 125 min at 14 threads, 0 violations
Final report and GDS             6 min
Timing ECO                       56 min, 1,514 hold endpoints, 2,829 nets
                                 routed again, 0 violations at its end
Routed views, three corners      2 min
================================ ===========================================

Detailed routing shared the machine with the routing of the top (run
top-route-19, stopped after about an hour) and with clock tree trials, and
took longer than run lane-eco-18's 111 min.

Sign-off
========

The first whole run (``signoff run signoff/bf_lane.toml --record``, -j 4,
40 minutes) read::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst place2954/A 0.3231 ns (at most 0.32), place2952/A 0.3206 ns (at most 0.32)
   FAIL  slack        39 of 40 items passed
           fail pending/*: nothing fails under the pending row bf_lane:slack: remove the row
   FAIL  clocks       10 of 11 items passed
           fail pending/*: nothing fails under the pending row bf_lane:clocks: remove the row
   FAIL  sdc          19 of 21 items passed
           fail unmatched: 5 tighter limits bind nothing: [[timing.port]] scan_out?2? matches no port, ...
   SIGNOFF FAIL bf_lane (not signed off): 22 passed; failed: slack, clocks, electrical, sdc

Every slack item and the clock slew passed, so their pending rows were
removed. The sdc check failed because the sign-off configuration named the
scan outputs with ? patterns, which match no port; with exact names
(`scan_out[0]` and so on) ``--only sdc`` passed 21 of 21. The slew miss is new:
both pins load the net of u_reader.read_select[105], an SDFHx1 with eight
loads over 53 um, and the lane's ECO repairs hold alone. It stands in
`signoff/pending` as bf_lane:electrical.

The second whole run, with the corrected configuration and pending rows
(``--record``, -j 4, 37 minutes, while the top's clock tree and global
routing ran), read::

   OPEN  electrical   11 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF OPEN bf_lane (not signed off): 25 passed; open: electrical

=========================== ============================== ===============================
Figure                      lane-eco-18                    lane-eco-20
=========================== ============================== ===============================
Setup func SS               +6.6 ps (u_correct.shadow)     +9.8 ps (u_correct.shadow)
Setup func FF               +152.9 ps                      +148.1 ps
Hold func SS / TT / FF      +69.5 / +39.1 / +12.6 ps       +64.2 / +39.1 / +12.7 ps
Output hold shift SS / FF   -149.2 / -84.4 ps (2 of 106)   +140.1 / +68.0 ps
Hold shift SS / FF          +55.2 / +6.7 ps                +57.0 / +6.6 ps
Removal shift FF            not read                       +37.7 ps (link reset synchronizer)
Clock slew TT               60.4 ps on 2 pins              45.3 ps
Slew SS (Liberty)           within 320 ps                  323.1 ps on 2 pins
Utilization (checks/)       59.07%                         59.07%
Cell area                   5,953 um2                      5,953 um2
Power                       6.73 mW                        6.73 mW
Static IR drop, DRC, LVS    pass                           pass
=========================== ============================== ===============================

Other checks on this lane: `tests/scan/scan_shift.py --level bf_lane`
passed (5 chains, 1,671 shift cycles); `checks/scan_select.py --level
bf_lane` passed with SE at 0 on 6,980 of 6,980 scan flops;
`checks/lane_utilization.py --stage 7_eco` read 59.07%. The flat checks need
a routed top on this lane and were not run.

What is left
============

The slew miss: a slew pass in the lane's ECO (repair_design with a margin, as
the top's ECO stage has) is the fix. It reruns the lane's ECO and, with its
views, the top, so it waits until the top built on these views (run
top-grt-20) has been routed.
