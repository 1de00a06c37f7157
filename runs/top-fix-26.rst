=====================================================================
top-fix-26: last repair with the wires kept, twice (10_eco, 11_eco)
=====================================================================

.. image:: figures/top-fix-26.png

Run top-fix-26 went on from the routed and swapped 9_eco of run top-launch-25
(views of lane-eco-24). The first pass of the last repair (`make
top-eco-fix`, flow/top_eco_fix.tcl of commit 4f0999e) had its lists and
insert step run in that run; its routing was run again here from the written
10_1_eco.odb. The second pass (`make top-eco-fix2`, commit d42b154) read the
routed and extracted 10_eco. Both at 14 threads. The picture shows the cell
density of 11_eco.

Run
===

================================ ============================================
Step                             Time and result
================================ ============================================
First pass, lists on 9_eco       shift mode SS and FF: 49 endpoints, 87
                                 paths below 5 ps; functional FF: none
First pass, insert               repair_design on 76 nets, slew 41 to 0
                                 pins by its estimate, 0 drivers upsized,
                                 55 delay cells, 131 cells moved
First pass, detailed routing     60.6 min, peak 25.8 GB, 0 violations
among the kept wires             (2,707, 451, 410, 3, 3, 0)
Second pass, lists on 10_eco     shift mode SS and FF: 127 endpoints, 151
                                 paths below 10 ps; functional FF: none
Second pass, insert              no slew or capacitance violation on the
                                 extracted wires, so no repair_design; 129
                                 delay cells, 129 cells moved, setup +5.6
                                 ps at SS kept, 0 endpoints below the setup
                                 margin
Second pass, detailed routing    55.6 min, peak 25.6 GB, 0 violations
                                 (1,087, 232, 230, 0)
================================ ============================================

Read on 10_eco (the swap stage's list step, flow/top_eco_swap.tcl, one
session a mode and corner set, outside the flow)::

   swap: 10_eco slow                setup      5.6 tns        0.0 hold     77.5 hold fails     0 slew    0 cap   0
   swap: 10_eco fast                setup    115.2 tns        0.0 hold     18.8 hold fails     0 slew    0 cap   0
   swap: 10_eco slow fast           setup    906.4 tns        0.0 hold    -17.8 hold fails    14 slew    0 cap   0

The first pass met slew (41 pins at SS on 9_eco) and the shift hold at TT,
and took the shift hold at FF from -33.8 to -17.8 ps, but 11 of the 14
endpoints that miss on 10_eco (accumulator RAM wd_in[82] of RAMs 0, 1, 4 and
5, wd_in[226], [228] and [240], history_1 wdata_in[36]) were at the 5 ps
margin or above on 9_eco and so were not listed; the other 3 (RAM 0's and
RAM 4's wd_in[106], the formatter's shifted[4]) were listed at -24.0, -25.7
and -16.2 ps. The cells on the path to RAM 0's wd_in[82] (hold6128, _29783_,
wire2663) are the same cells of the same size in 9_eco.v and 10_eco.v; what
sped the path (the rerouted nets around it or the insert step's
repair_design) was not traced. The delay cells put in for the listed paths
fell short by up to about 8 ps at FF after routing (RAM 0's wd_in[106]: -24.0
ps, 75.5 ps at SS put in for 72.6 asked, -2.3 ps on 10_eco).

Sign-off of 10_eco, stopped
===========================

``signoff run signoff/bf_top.toml -D layout=10_eco -j 10`` was stopped after
32 min, with every item but DRC read, to free the memory for the second
pass's routing; it was not recorded. Read before it stopped::

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row bf_top:electrical: remove the row
   OPEN  slack        41 of 42 items passed
           fail hold/shift/FF: -0.017761 ns (at least 0), u_link_out.u_lag.beam_sum_held[36]$_DFF_P_/QN to u_link_out.u_lag.u_history_1.u_macro/wdata_in[36]; 14 of 16317 endpoints miss, by 0.1309 ns in all

Every other item read passed: lock, size, placement, structure, design,
equiv, parasitics, corners, crossings, coverage, grid, bench, constrained,
clocks, exceptions, sdc, gatesim, macros, power, mutants, LVS, IR (0.90%
VDD) and routing. Slew met at every corner; the shift hold at TT met.

Sign-off of 11_eco
==================

A first ``signoff`` run on 11_eco was stopped after 5 minutes, when it had
failed slack and electrical only on their pending rows (``nothing fails under
the pending row bf_top:slack: remove the row``, and the same for
electrical); the two rows were removed (commit f8c0617) and the whole run
started again.

``signoff run signoff/bf_top.toml -D layout=11_eco --record -j 10`` (75 min,
beside `make checks`, the scan simulations and a CI run), recorded in
runs/signoff.csv::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  placement    4 of 4 items passed, 94 s
   PASS  structure    7 of 7 items passed, 98 s
   PASS  design       14 of 14 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 207 s
   PASS  parasitics   3 of 3 items passed, 215 s
   PASS  electrical   13 of 13 items passed, 220 s
   PASS  slack        42 of 42 items passed, 234 s
   PASS  corners      11 of 11 items passed, 239 s
   PASS  grid         7 of 7 items passed, 348 s
   PASS  bench        24 of 24 items passed, 588 s
   PASS  crossings    5 of 5 items passed, 593 s
   PASS  coverage     3 of 3 items passed, 593 s
   PASS  power        12 of 12 items passed, 699 s
   PASS  gatesim      24 of 24 items passed, 779 s
   PASS  clocks       13 of 13 items passed, 828 s
   PASS  constrained  19 of 19 items passed, 828 s
   PASS  exceptions   3 of 3 items passed, 829 s
   PASS  sdc          29 of 29 items passed, 831 s
   PASS  macros       23 of 23 items passed, 849 s
   PASS  lvs          7 of 7 items passed, 1503 s
   PASS  mutants      2 of 2 items passed, 1552 s
   PASS  ir           2 of 2 items passed, 1694 s
   PASS  routing      5 of 5 items passed, 2231 s
   PASS  rtl          6 of 6 items passed, 2823 s
   PASS  drc          3 of 3 items passed, 4514 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS bf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Read from its reports (timing/MODE/CORNER/setup.rpt and hold.rpt, worst
slack of each):

======== ====== ============ ==========
Mode     Corner Setup (ps)   Hold (ps)
======== ====== ============ ==========
func     SS     +5.6         +76.1
func     TT     +103.6       +40.0
func     FF     +115.2       +18.8
shift    SS     +906.6       +56.1
shift    TT     +919.9       +27.9
shift    FF     +926.9       +2.8
======== ====== ============ ==========

The worst setup path at SS is u_column_fft.stage_1_imag[0] to
stage_2_imag[21] (and u_history_1.read_data[63] to u_formatter.shifted[31],
+5.6 ps); the worst hold path at FF in shift mode is
u_axi_slave.lag_in_shift[3] to u_formatter.shifted[4]. Worst slew 299.3 ps
at SS (_48246_/Y) against 320 ps. IR drop 0.90% VDD, 1.08% VSS; DRC on 402
of 2,006 windows, 0 beyond the stock classes; cell area 7,476.1 um2; power
224.2 mW.

Project checks on 11_eco with lane-eco-24
=========================================

``make checks`` (33 min; its ir_drop item cannot run without the sign-off
reports and was run again with ``--reports`` on this run's and lane-eco-24's
sign-off folders), ``make scan-sim scan-select`` (7.4 min)::

   PASS flat_timing: flat_setup_slack_func_slow 5.63 ps
   PASS flat_timing: flat_hold_slack_func_fast 12.14 ps
   PASS flat_timing: flat_hold_slack_shift_slow 28.87 ps
   FAIL flat_timing: flat_hold_slack_shift_fast -23.42 ps (3 endpoints, rx_data_1[0] to u_lane_1/u_capture.rise_data[0])
   FAIL capture_skew: 110.95 to 112.71 ps at SS, 50.01 to 50.99 ps at FF over the eight lanes, at most 40 ps
   FAIL clock_tree: core_clk_insertion_slow 606.59 ps, at most 595 ps
   FAIL clock_tree: core_clk_skew_slow 295.55 ps, at most 100 ps
   PASS clock_tree: tx_fclk_insertion_slow 453.26 ps, at most 714 ps
   FAIL clock_tree: lane_core_clk_insertion 254.24 ps, at most 250 ps
   PASS output_skew: output_skew_slow 46.92 ps, output_skew_fast 19.83 ps, at most 60 ps
   PASS slvt_share: overall 6.67 % (lane 6.33 %, top 8.69 %), at most 28 %
   PASS lane_utilization: 59.11 %
   PASS lane_channels: widest of 7 channels 4.320 um, at most 12 um
   PASS ir_drop: VDD 1.065 %, VSS 1.266 % over both levels, at most 2.5 %
   scan_shift: PASS, bf_lane 5 chains, bf_top 48 chains (357 s)
   scan_select: PASS, lane 6,980 of 6,980 and top 6,388 of 6,388 scan flops with SE at 0

The flat shift-mode hold at FF now misses only at the lanes' rx_data capture
flops, timed from the top's ports against scan_clk; the lane's own sign-off
times those ports at its pins and passes. The clock-tree and capture-skew
figures are those of 7_eco to within 16 ps (tx_fclk insertion 453.3 against
437.3 ps): no stage since top-eco-24 changed a clock tree's cells, while the
repair stage of top-launch-25 routed their wires again.

What is open after it
=====================

- The four project checks above that miss (signoff/pending).
- flow/top_eco_fix.tcl shares most of its text with flow/top_eco_launch.tcl;
  both should become one script when the stages are next rebuilt, and the
  hold lists should be read after the setup and slew repair.
- What sped the 11 shift hold endpoints of 10_eco that were not listed on
  9_eco was not traced.
- The build cache's stamps of top-eco-fix were moved on by hand twice in this
  run, after edits to flow/top_eco_fix.tcl that leave its default run (9_eco
  to 10_eco, repair_design run since 9_eco had 41 slew violations) as it
  was; 10_eco was not built again from the edited script.
