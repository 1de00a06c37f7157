==================================================================
lane-eco-24: slow routed nets' drivers upsized in the lane's ECO
==================================================================

.. image:: figures/lane-eco-24.png

Run lane-eco-24 built the lane from a clean build folder with `make lane` at
14 threads, on the flow of run lane-eco-23 with one change in its ECO
(flow/eco.tcl, commit c839307): each net whose routed slew, on the extracted
parasitics, exceeds Liberty's 320 ps less the ECO's 10% margin at any load
has its buffer or inverter driver upsized, to the smallest larger drive
strength that meets 288 ps on the same wires. The picture shows the cell
density of its database after the ECO (7_eco).

Cause
=====

In run lane-eco-23 the SE pins of u_capture.rise_frame and fall_frame read
329.5 ps at SS. Read in this run's 6_final (OpenSTA, the SS libraries, the
extracted parasitics): their net, net3147, is driven by place3168, a BUFx5,
with 65 loads, 84 fF, and a bounding box from x = 1.6 to 79.3 um. The flow
moves the capture flops beside the link pins at the west edge after
placement (flow/pre_cts.tcl), so the scan enable net that placement had
buffered over 12 um now runs 78 um. Its placement estimate read 265.6 ps at
4_cts, inside the ECO's margin, and the ECO's slew repair reads placement
estimates, so it left the net as it was.

Two trials in this run, both stopped during the ECO:

- A second repair_design with the estimate's signal wire RC tripled (the
  top's long-wire pass, flow/top_eco.tcl) found 0 nets more.
- Resizing in the repair session after its estimator is set up stopped
  with EST-0104. The slow nets are therefore listed in the budget session,
  which reads the extracted parasitics and changes nothing, and the repair
  session puts the new drivers in before its estimator is set up.

Run
===

================================ ============================================
Step                             Time and result
================================ ============================================
Synthesis to global routing      stamps equal to those of lane-eco-23
                                 (lane-synth a0f2b6f9, lane-cts 7a0e149e,
                                 lane-route c08568d6, lane-final 5704ec9c)
Detailed routing                 71 min at 14 threads (25 min in
                                 lane-eco-23 on another machine), 17.1 GB,
                                 0 violations
ECO budget                       3 drivers listed: place3168 (net3147,
                                 351.6 ps) BUFx5 to BUFx10, 285.3 ps on the
                                 routed wires; place2695 (net2674, 298.4 ps)
                                 BUFx6f to BUFx10, 284.8 ps; _36452_
                                 (_20628_, 301.7 ps) INVx1 to INVx2, 170.0 ps.
                                 Three flop-driven nets between 290 and 316
                                 ps left as they are
ECO repair                       1,526 hold endpoints below its margin,
                                 2,859 nets routed again
ECO detailed routing             about 100 min; restarted twice for DRT-1231
                                 (no access point at
                                 u_fft.rotated_delay_real[13]/SE, then at
                                 u_buffer.g_row[10].row_samples[51]/SE, as
                                 in lane-eco-23); the last attempt's passes
                                 read 3,200, 1,703, 1,670, 1,328 and then
                                 1,310 violations in each of passes 4 to 8
Routed views and floorplan check pass
================================ ============================================

Sign-off
========

A first ``signoff run signoff/bf_lane.toml --record -j 6`` on 7_eco, with the
pending row bf_lane:electrical still in, passed every check that it reached;
electrical failed on one item only, that nothing failed under that row any
more ("nothing fails under the pending row bf_lane:electrical: remove the
row"). It was stopped after its gatesim check, the row was removed, and the
whole run was made again on the same database with
``signoff run signoff/bf_lane.toml --record -j 8`` (25 min, beside the
top's global routing)::

   SIGNOFF PASS bf_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures line: setup_slack_ns=0.005989 hold_slack_ns=0.006253
power_mw=6.7252 cell_area_um2=5956.6 wire_length_um=1.7094e+05.
The slack and slew figures below are read from its timing reports
(timing/MODE/CORNER/setup.rpt, hold.rpt, max_slew.rpt in its log folder).

============================== ============================ ============================
Figure                         lane-eco-23                  lane-eco-24
============================== ============================ ============================
Setup func SS                  +8.0 ps (u_correct.shadow)   +6.0 ps (u_correct.shadow[110])
Hold func FF                   +11.4 ps                     +12.2 ps (u_buffer.assembly[192])
Hold shift SS / FF             +57.0 / +7.0 ps              +56.4 / +6.3 ps (FF at
                                                            u_output.g_even[0].bin_word[23])
Worst slew, SS                 329.5 ps (2 pins over 320)   276.5 ps (place2648/A)
Routing (signoff checker)      0                            pass, 5 of 5 items
DRC                            0 beyond the stock classes   pass, 3 of 3 items
LVS, equivalence, gate sim     pass                         pass
Power                          6.73 mW                      6.73 mW
Verdict                        SIGNOFF OPEN (electrical)    SIGNOFF PASS, 26 passed
============================== ============================ ============================

What is open
============

- The ECO router's own report (7_eco_drc.rpt) ends at 1,310 violations: 520
  metal spacing, 401 shorts, 324 end-of-line keep-out, on M1 to M4, 389 of
  them against the VDD and VSS rails, 39 on net3147 and 25 on net2674 (the
  two upsized buffers' nets). The sign-off routing check and the DRC deck
  pass on the same database, and LVS passes. The difference between the
  router's checks and sign-off's was not traced; in run lane-eco-23 the
  router ended at 313.
- The ECO router does not converge within its 8 passes, and each restart
  for a missing access point clears about 170 nets. The cause of the
  missing access points on SE pins was not traced.
- The SE net is long because the capture flops move after placement; the
  ECO mends its slew with a stronger driver, and a buffer placed with the
  flops was not tried.
- A top built on this lane's views (`make lane top`) reached its clock tree
  stage at 23:00 (top-cts-24 in the run table: the flow's own figures after
  its repair, setup -109.4 ps, TNS -1,344 ps, hold -75.1 ps, with both
  corners loaded) and was in global routing when this record was written.
  It has no sign-off figure.
