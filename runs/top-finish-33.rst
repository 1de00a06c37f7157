=====================================================================
top-finish-33: the top's last ECO again, on the lane of run lane-eco-33
=====================================================================

.. image:: figures/top-finish-33.png

Run top-finish-33 took 12_eco of run top-repair-31 through ``make
top-eco-finish`` again (commit b712aaf, 14 threads), with the lane of run
lane-eco-33 (bf_lane.lef the same file as before). The picture shows 13_eco.

Cause
=====

Sign-off of 13_eco of run top-finish-32 missed shift hold at FF by 0.1 ps at
one endpoint, g_slice[1].slice_value[23] to g_ram[7].u_ram.u_macro/wd_in[55],
and its levels item read the lane's FAIL. A probe (OpenSTA on each database
with the top's shift SDC at FF) read that path at +11.3 ps on 13_0_eco, where
the stage lists hold below 10 ps, and at -0.1 ps on 13_eco: its launch clock
arrived 9.6 ps earlier once the split clock leaves of 13_0_clock, which
13_0_eco times on estimates, were routed.

Fix
===

- The stage asks hold to 15 ps (``TOP_FINISH_MARGINS``, ECO_HOLD_MARGIN).
- A first run with that margin put a delay cell behind
  u_registers.u_axi_slave.core_request, and its own estimate then read setup
  -8.8 ps at SS at core_access.cfg_write_data[253] (19 endpoints below the
  margin). setup_through in flow/top_eco_fix.tcl took the first path that
  find_timing_paths returned, one a path group: the flop's own loop in the
  axi_clk group (+1,546.5 ps), not its path into core_clk (+21.4 ps). It now
  sorts by slack (commit b712aaf). That run was stopped in its routing.
- So that 12_eco stays the result of its stage, the repair that wrote it
  runs the flow scripts of commit 6a47697 (build/top-repair-base).

================================ ===========================================
Step                             Result
================================ ===========================================
Clock part, TT (13_0_clock)      as in top-finish-32: 12 leaves split behind
                                 65 BUFx8, 3 split buffers moved, 9 BUFx2
                                 steps in front of the output flops' tap
Slew part, SS (13_0_eco)         _30897_ OAI22x1 R to L, 264.8 ps at
                                 _30902_/B on the estimate
Lists                            shift: 289 endpoints below 15 ps, worst
                                 -75.7 ps at scan_out[18]; func at FF: 67
                                 endpoints (73 paths), worst -7.9 ps
Insert                           setup repair -17.9 to +12.3 ps on the
                                 estimate; 363 delay cells on 362 paths, 0
                                 endpoints below the setup margin after them
Detailed routing                 30.9 min, 26.5 GB, 0 violations
Whole stage                      41 min, then the routed views 2 min
================================ ===========================================

Sign-off of 13_eco
==================

``signoff run signoff/bf_top.toml --record -j 10`` (41 min, beside the
project's checks), at commit b712aaf, recorded in runs/signoff.csv::

   PASS  slack        42 of 42 items passed
   PASS  levels       1 of 1 items passed
   PASS  clocks, electrical, drc, lvs, routing, ir, equiv, gatesim, bench, mutants, coverage, rtl, goals
   SIGNOFF PASS bf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================== ===================== =====================
Figure                              13_eco, top-finish-32 13_eco (this run)
=================================== ===================== =====================
Setup func SS                       +4.9 ps               +3.2 ps (capture_select[0]
                                                          to g_slice[5]
                                                          .slice_value[15]/D)
Hold func FF                        +8.2 ps               +10.0 ps (g_ram[1] read_data
                                                          [168] to g_slice[5]
                                                          .slice_value[8]/D)
Hold shift FF                       -0.1 ps (1 end)       +9.4 ps (g_slice[1]
                                                          .slice_value[11] to
                                                          g_slice[7].slice_value[11]
                                                          /SI)
Output hold shift FF                met                   +8.8 ps (u_lane_0/scan_out[3]
                                                          to scan_out[3])
Clock pin slew TT (60 ps)           45.4 ps               45.4 ps
Signal slew SS (320 ps)             300.1 ps              300.6 ps (wire2600/A)
Static IR drop VDD / VSS (1.5%)     1.14 / 1.08%          0.92 / 1.08%
Power, workload                     225.02 mW             225.02 mW
Cell area                           7,669.9 um2           7,690.5 um2
Verdict                             FAIL, 27 passed       PASS, 29 passed
=================================== ===================== =====================

Project checks (``checks/run_checks.py --stage 13_eco``, each corner its own
session) with the lane of run lane-eco-33:

=================================== ===================== =====================
Check                               top-finish-32         this run
=================================== ===================== =====================
Output skew SS / FF (60 ps)         17.00 / 3.50 ps       17.18 / 3.60 ps
core_clk insertion SS (595 ps)      709.98 ps             707.25 ps
core_clk skew SS (100 ps)           281.84 ps             278.97 ps
tx_fclk insertion SS (714 ps)       566.13 ps             566.27 ps
Lane insertion share (250 ps)       255.35 ps             255.41 ps
Capture skew, worst lane, SS / FF   10.89 / 5.03 ps       10.89 / 5.03 ps
Flat func setup SS / hold FF        +4.87 / +8.21 ps      +3.19 / +9.95 ps
Flat shift hold SS / FF             +76.27 / -1.20 ps     +76.19 / -1.80 ps
IR drop summed VDD / VSS (2.5%)     1.38 / 1.30%          1.15 / 1.31%
SLVT share overall                  10.39%                10.39%
Lane utilization (58% +-3)          58.45%                58.45%
=================================== ===================== =====================

The flat shift hold miss at FF is inside lanes 4 (-1.80 ps) and 5 (-1.41 ps):
link_reset_request_n to the reset pin of u_link_reset_sync.sync_reset_n, a
removal check from the lane's core_clk flops into its rx_fclk flops. In the
lane's own sign-off both clock pins take scan_clk at the same time; in the
flat netlist they take it through the top's trees, at different times; which
part of those trees sets the difference in lanes 4 and 5 was not traced. Not
repaired in this run.

The latest core_clk sink is still an accumulator slice flop; the earliest is
the output flops' tap. Moving the slice gates earlier would take the same
time from the setup into slice_value, which is again the worst setup path of
the design (+3.2 ps at SS). The insertion stays above the 606.6 ps of 11_eco
(run top-fix-26), whose tree the layout of top-repair-31 no longer has.

Scan shift simulation (``make scan-sim``): the top's 48 chains flush with the
lanes' netlists (248 s), and the lane's 5 chains (46 s). Scan enables (``make
scan-select``): SE at 0 on 6,402 of 6,402 top and 6,986 of 6,986 lane scan
flops. The routed views of 13_eco were written by ``make top-routed-views``;
the top's floorplan check (``make top-check``) passes.

What is open
============

- core_clk insertion 707.25 ps and skew 278.97 ps against 595 ps and 100 ps,
  and the insertion above the 606.6 ps listed before; the lane's share 255.41
  ps against 250 ps.
- The flat shift hold at FF inside lanes 4 and 5 (-1.80 ps).
- The ECO router's own count on the lane (304); flow/eco_procs.tcl keeps the
  first-group path in worst_slack_to and hold_through
  (runs/lane-eco-33.rst).
