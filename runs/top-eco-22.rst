================================================================
top-eco-22: top ECO routed to 0 violations, database lost unread
================================================================

Run top-eco-22 ran the top's timing ECO (flow/top_eco.tcl of commit dbe7dce)
on the routed database of run top-eco-21 (6_final, on the views of run
lane-eco-20), at 14 threads. It is the first top ECO whose detailed routing
ended with 0 violations and whose results (7_eco: database, netlist, DEF,
SPEF and GDS) were written. The build cache that held them was lost with the
machine before the routed ECO database was signed off, pictured or checked
with checks/, so this record holds only the ECO's and the router's own
figures as they were read from the logs during the run. There is no layout
picture, and no `signoff` figure, for this run.

It ran the ECO of commit dbe7dce, without the long clock leaf step of commit
46f882a, which was committed during the run's routing.

What changed from top-eco-21
============================

- Every signal and clock wire is removed before the ECO's global routing,
  so the router lays out every net again from a new global route. In run
  top-eco-21 the incremental route kept 6_final's wires on unchanged nets
  and stalled at 697 violations, 383 of them spacing between clock nets on
  M1 and M2 and the rails.
- A setup pass at SS (repair_timing -setup with a 5 ps margin, no
  buffering and no gate cloning) before the hold passes.
- The budget rounds are followed by a second legalization (the two overlaps
  of top-eco-21).

Run
===

================================ ============================================
Step                             Time and result
================================ ============================================
ECO, slew, setup and hold        16 min for the three repair steps
ECO, detailed routing, first     killed by the kernel's out-of-memory handler
attempt                          after about 80 min: scratch OpenROAD
                                 sessions on the lane were left running
                                 beside it on the 47 GB machine
ECO, detailed routing, second    from the saved 7_3_eco database alone:
attempt                          12,101 violations after the first pass,
                                 1,406, 981, 19, then 0; 76 min, peak 25.7 GB
Results and GDS                  7_eco database, netlist, DEF, SPEF and GDS
                                 written ("No orphan cells" from the stream)
================================ ============================================

The ECO's own figures, with extracted parasitics on unchanged nets and
placement estimates on changed ones, as read from its log:

- 6_final: setup -10.9 ps at SS (TNS -29.0 ps), 337 pins over the slew limit.
- Slew repair: 337 to 0 pins.
- Setup repair at SS: -10.9 to +7.4 ps by four threshold-voltage swaps.
- Functional hold at FF: -17.5 ps on 21 endpoints in 7_1_eco; -11.1 ps on 4
  endpoints after the hold step. The four end at
  u_link_out.u_lag.u_formatter.shifted, whose paths have no setup room for
  delay cells (runs/top-eco-21.rst).
- Shift hold, both corners: -52.4 ps on 1,207 endpoints in 7_2_eco; 1,969
  endpoints below 10 ps repaired, 30 left failing at -47.1 ps.
- 52,770 nets routed by the ECO's detailed routing.

Diagnosis
=========

Routing every net from a fresh global route removed the stall of run
top-eco-21: the router converged in five passes. The first attempt's failure
was memory, not the design: the top's detailed routing peaks at about 26 GB,
and no other OpenROAD session may run beside it.

What is open after it
=====================

- The routed ECO database was never read by `signoff` or checks/. The next
  top is built on the lane of the new capture path (run lane-cts-22 onward),
  which changes the top's inputs, so the top is built again from synthesis.
- Functional hold at u_link_out.u_lag.u_formatter.shifted (-11.1 ps by the
  ECO's estimate) and shift hold on 30 endpoints (-47.1 ps).
- The long clock leaf step (commit 46f882a) has not run in a full ECO.
