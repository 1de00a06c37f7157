=====================================================================
top-finish-32: the top's last ECO on the lane of this revision (13_eco)
=====================================================================

.. image:: figures/top-finish-32.png

Run top-finish-32 took 12_eco of run top-repair-31 through the new stage
``make top-eco-finish`` (commits 80a555a and 1f9bcd2) at 14 threads, with
the lane of run lane-eco-32 in place of that of run lane-eco-30. The two
lanes have the same abstract (bf_lane.lef compares equal). The picture shows
13_eco.

Cause
=====

Sign-off of 12_eco failed on three items, and the project's checks missed
output skew (runs/top-repair-31.rst):

- Clock pin slew, 197.0 ps at TT against 60 ps on 42 slice_value flops.
  Each accumulator slice's 32 flops sit beside the RAM pins that they feed,
  about 300 um apart from y = 107 to 407 um (slice 5), and the gated tree
  under each slice's clock gate ends in leaves of up to 150 um.
- Output skew, 67.3 ps at SS. tx_data[1] left 60 ps after the other data
  pins because the BUFx2 that takes its flop's other loads (early_split,
  flow/post_cts.tcl) stood 52 um from the flop, so the flop drove that wire.
- One signal pin over its slew limit at SS (_30902_/B, 325.8 ps against
  320 ps), behind an OAI22x1_ASAP7_75t_R, which has no larger size, so the
  repair's upsizing left it.
- Shift hold at FF, -18.5 ps at a RAM wd_in pin, which the repair's
  estimate had met.

Fix
===

flow/top_eco_clock.tcl, in two sessions before the repair's steps:

================================ ===========================================
Step                             Result
================================ ===========================================
Clock part, TT (13_0_clock)      12 leaves with a clock pin over 50 ps split
                                 into groups of at most 20 um behind 65
                                 BUFx8; 3 split buffers of the output
                                 flops moved to their flops (52.1, 17.3 and
                                 3.4 um); 9 BUFx2 steps in front of the
                                 output flops' tap
Slew part, SS (13_0_eco)         _30897_ OAI22x1 R to L, 325.8 to 264.8 ps
                                 at _30902_/B on the estimate
Lists (flow/top_eco_fix.tcl)     shift: 53 endpoints below 10 ps, worst
                                 -111.8 ps at scan_out[18] (the new lane's
                                 chain 3 ends on a capture flop); func at
                                 FF: 13 endpoints, worst -7.9 ps
Insert                           setup repair -17.9 to +12.3 ps on the
                                 estimate, 79 delay cells on 68 paths
Detailed routing                 31.4 min, 26.7 GB, 0 violations
================================ ===========================================

The tap of the output flops was 240 ps ahead of the register tree on 12_eco
and set the earliest core_clk sink. The forwarded clock leaves from a flop on
the same tap, so the steps move tx_fclk and the data pins together.

Sign-off of 13_eco
==================

``signoff run signoff/bf_top.toml --record -j 10`` (41 min, beside the
project's checks), recorded in runs/signoff.csv::

   FAIL  slack        41 of 42 items passed
           fail hold/shift/FF: -0.000115 ns, g_slice[1].slice_value[23]/QN to g_ram[7].u_ram.u_macro/wd_in[55]; 1 of 9567 endpoints miss
   FAIL  levels       0 of 1 items passed
           fail bf_lane: build/signoff/bf_lane/report.json says FAIL
   PASS  clocks, electrical, drc, lvs, routing, ir, equiv, gatesim, bench, mutants, coverage
   SIGNOFF FAIL bf_top (not signed off): 27 passed; failed: slack, levels

The levels item reads the lane's verdict of run lane-eco-32 (output hold
of its scan_out[3] in shift mode). The hold miss of 0.1 ps is one of the
RAM write-data paths that the insert step met on its estimate.

=================================== ===================== =====================
Figure                              12_eco (top-repair-31) 13_eco (this run)
=================================== ===================== =====================
Setup func SS                       +7.5 ps               +4.9 ps
Hold func FF                        met                   +8.2 ps
Hold shift FF                       -18.5 ps (3 ends)     -0.1 ps (1 end)
Clock pin slew TT (60 ps)           197.0 ps (42 pins)    45.4 ps
Signal slew SS (320 ps)             325.8 ps (1 pin)      300.1 ps
Static IR drop VDD / VSS (1.5%)     not listed here       1.14 / 1.08%
Power, workload                     224.38 mW             225.02 mW
Cell area                           7,651.5 um2           7,669.9 um2
=================================== ===================== =====================

Project checks (``checks/run_checks.py --stage 13_eco``, each corner its own
session) with the lane of run lane-eco-32:

=================================== ===================== =====================
Check                               12_eco, lane-eco-30   13_eco, lane-eco-32
=================================== ===================== =====================
Output skew SS / FF (60 ps)         67.26 / 27.62 ps      17.00 / 3.50 ps
core_clk insertion SS (595 ps)      720.54 ps             709.98 ps
core_clk skew SS (100 ps)           421.13 ps             281.84 ps
tx_fclk insertion SS (714 ps)       456.07 ps             566.13 ps
Lane insertion share (250 ps)       253.50 ps             255.35 ps
Capture skew, worst lane, SS        10.56 ps              10.89 ps
Flat func setup SS / hold FF        +7.52 / +9.16 ps      +4.87 / +8.21 ps
Flat shift hold SS / FF             +70.17 / +3.45 ps     +76.27 / -1.20 ps
IR drop summed VDD / VSS (2.5%)     1.14 / 1.31%          1.38 / 1.30%
SLVT share overall                  7.50%                 10.39%
=================================== ===================== =====================

The flat shift hold miss at FF (-1.20 ps, lane 5, and -0.45 ps in lane 4) is
inside the lanes, from link_reset_request_n to the first stage of the link
reset synchronizer. The lane's own sign-off meets shift hold at FF (+9.3 ps
at its worst endpoint, run lane-eco-32). In the flat netlist scan_clk reaches
each lane's core_clk and rx_fclk pins through the top's own trees; the
difference was not traced further.

The latest core_clk sink is still an accumulator slice flop
(g_slice[5].slice_value[15], 709.98 ps). Splitting the leaves took little
from it, because the long wires now run from the tree buffers to the group
buffers. Moving the slice gates earlier on the register tree would take the
same time from the setup of the paths into slice_value, the worst setup
paths of the design (+4.9 ps at SS). The earliest sink is now the output
flops' tap at 428.15 ps.

Scan shift simulation (``make scan-sim``): the top's 48 chains flush with
the lanes' netlists (229 s). Scan enables (``make scan-select``): SE at 0 on
6,402 of 6,402 top scan flops. The routed views of 13_eco were written by
``make top-routed-views`` (bf_top.lef, bf_top_{slow,fast,typical}.lib).

What is open
============

- The top's sign-off: the 0.1 ps hold miss, and the lane's verdict.
- core_clk insertion 709.98 ps and skew 281.84 ps against 595 ps and 100 ps;
  the lane's share 255.35 ps against 250 ps.
- The flat shift hold at FF inside the lanes (-1.20 ps).
