=====================================================================
lane-eco-32: the lane with the reader's reset mend
=====================================================================

.. image:: figures/lane-eco-32.png

Run lane-eco-32 built the lane of commit 8d8fc97 with ``make lane`` at 14
threads. The RTL differs from that of run lane-eco-30 in the reader alone:
after a core or link reset the read pointer follows the writer until the
link domain has been seen stopped. The constraints and the flow are those of
run lane-eco-30. The picture shows the cell density of 7_eco.

Build
=====

================================ ===========================================
Step                             Time and result
================================ ===========================================
Synthesis to placement           about 5 min, 23,186 cells at synthesis
                                 (22,928 in lane-eco-30)
Clock tree and shift pass        4,385 hold buffers after the tree (4,138),
                                 1,572 delay cells in the shift pass (1,568)
Global routing and shift pass    2 delay cells at global routing, 9 in the
                                 shift pass
Detailed routing                 35.2 min, 16.5 GB, 0 violations
ECO budget and repair            693 hold endpoints below the margin (630)
ECO detailed routing             about 37 min, no restart; the router's own
                                 count ends at 308 (651)
Views, floorplan check           pass; bf_lane.lef is the same file as
                                 lane-eco-30's (cmp)
================================ ===========================================

Sign-off
========

``signoff run signoff/bf_lane.toml --record -j 12`` on 7_eco (12 min), at
commit 1a13a42 with the bench of that commit, recorded in runs/signoff.csv::

   FAIL  crossings    6 of 7 items passed
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_capture.rise_data[3] (rx_fclk) to scan_out[3] (core_clk)
   FAIL  slack        36 of 39 items passed
           fail output_hold/shift/SS: -0.038723 ns, u_capture.rise_data[3]$_DFF_P_/QN to scan_out[3]; 1 of 106 endpoints miss
           fail output_hold/shift/TT: -0.021723 ns, same path
           fail output_hold/shift/FF: -0.012314 ns, same path
   SIGNOFF FAIL bf_lane (not signed off): 24 passed; failed: crossings, slack

Both failures have one cause. The scan stitch (flow/scan_stitch.tcl) ends
chain 3 of the rx_fclk tree on u_capture.rise_data[3], a capture flop of the
link's short first clock branch, where run lane-eco-30's chain ended on a
buffer flop. The crossing entry for the last flop of an rx_fclk chain named
the buffer flops only, and now names the capture flops too (the same reason:
scan data moves in shift mode only). ``signoff run signoff/bf_lane.toml
--only crossings`` then passes. The output hold miss is real against the
lane's shift budget for scan_out[2..4] (output delay 0 to 2 ns), since the
capture branch is the earliest of the link tree. The lane's ECO repairs hold
on its own shift SDC, and why it left this path was not traced. The mend is for the next build: either the stitch keeps capture flops off a
chain's end, as it keeps receivers, or the shift SDC times scan_out[2..4] as
sign-off does. Both change the lane's placement or clock tree stage, and the
top's last ECO after it.

============================== ============================ ==================================
Figure                         lane-eco-30                  lane-eco-32
============================== ============================ ==================================
Setup func SS                  +14.2 ps                     +74.1 ps (u_reader.read_pointer[0]
                                                            to u_correct.shadow[26]/D)
Hold func FF                   +13.6 ps                     +12.1 ps (u_buffer.g_row[6]
                                                            .row_samples[206] to g_row[2]
                                                            .row_samples[78]/SI)
Hold shift SS / FF             +65.5 / +10.1 ps             +69.5 / +9.3 ps
Output hold shift SS           met                          -38.7 ps (scan_out[3], above)
Clock slew TT                  33.8 ps (lane-eco-23)        32.6 ps
Worst slew, SS                 301.3 ps                     280.6 ps (place2581/A)
Power, workload, TT            6.69 mW                      6.77 mW
Static IR drop VDD / VSS       0.22 / 0.23%                 0.24 / 0.23%
Routing, DRC, LVS, equivalence pass                         pass
Verdict                        SIGNOFF PASS, 26 passed      SIGNOFF FAIL, 24 passed
============================== ============================ ==================================

The bench of this revision adds the run lane_reader_reset to the lane's
list: twelve standalone lanes take core resets of one and two cycles and
link resets of one to three with a release just after them. On the reader
of commit df67a6a it stops after 33 errors (for example ``lane 8, 1-cycle
core reset at phase 5, release at c0+2: row_valid high at c0+19``), and on
the reader of commit 8d8fc97 it passes. Coverage, mutants and the bench's
CPU figures are in tb/README.md.

Project checks on this lane with the top's 13_eco (run top-finish-32):
utilization 58.45%, SLVT 10.63%, core_clk insertion from its pin 255.35 ps
at SS against its 250 ps share (253.5 ps in lane-eco-30), scan shift
simulation and scan enables pass (``make scan-sim scan-select``).

What is open
============

- Output hold of scan_out[3] in shift mode (above), and so the lane's
  sign-off.
- The ECO router's own report ends at 308 violations, where sign-off's
  routing check and DRC pass on the same database. Not traced.
- The lane's core_clk insertion share, 255.35 ps against 250 ps.
