=====================================================================
top-eco-24: top on lane-eco-24, ECO routed, repaired on its routed wires
=====================================================================

.. image:: figures/top-eco-24.png

Run top-eco-24 built the top on the views of run lane-eco-24 with `make lane
top`, at 14 threads, from synthesis (stamps of commit c839307; the flow did
not change up to commit b7488e4). Its clock-tree figures are row top-cts-24.
Its timing ECO (flow/top_eco.tcl, 7_eco) was routed to 0 violations, and
`signoff` read 7_eco. On the routed and extracted 7_eco a new stage
(flow/top_eco_launch.tcl, commit a88cd0d, `make top-eco-launch`) repaired
slew, setup and the hold that the ECO had left, by its own estimate, but its
routing of the changed nets did not converge in the time left, so 8_eco was
not written. The picture shows the cell density of 7_eco.

Run
===

================================ ============================================
Step                             Time and result
================================ ============================================
Detailed routing                 95 min at 14 threads, peak 25.6 GB,
                                 0 violations (11,922 after the first pass,
                                 then 1,431, 749, 11, 5, 5, 0)
ECO, slew, setup, hold at SS     6 min; 2 long clock leaves buffered
                                 (95.8 and 60.7 um); 403 slew buffers in 275
                                 nets; setup -16.5 to +7.3 ps by 2 threshold
                                 swaps
ECO, functional hold at FF       4 min; 8 endpoints below 10 ps, 1 left
                                 (-3.8 ps at u_formatter.shifted[22])
ECO, shift hold, both corners    13 min; 2,052 endpoints below 10 ps, 29 left
                                 (-40.3 ps), 2,150 cells moved by
                                 legalization; 52,882 nets to route
ECO, detailed routing            77.8 min, peak 25.4 GB, 0 violations
                                 (12,158 after the first pass, then 1,430,
                                 775, 9, 1, 1, 0)
Repair on the routed wires,      first version (hold only) listed and
first version                    inserted 89 delay cells; its routing was
                                 stopped in its first pass (307 violations at
                                 40%) when the routed 7_eco's setup and slew
                                 misses were read, and its make stopped; a
                                 leftover router session kept running for
                                 30 min before it was found and stopped
Repair on the routed wires       lists: shift mode at SS and FF 6 min,
(commit a88cd0d)                 functional at FF 4 min; repairs 6 min;
                                 detailed routing of the 483 changed nets
                                 among the kept wires: 5,004 violations after
                                 its first pass (30 min, beside the CI run),
                                 855 shorts on M3, 782 on M5 and 230 on M7;
                                 stopped in its second pass when memory ran
                                 low beside the sign-off run of 7_eco, so
                                 8_eco was not written
================================ ============================================

The ECO's own lines, with extracted parasitics of 6_final on unchanged nets
and placement estimates on changed ones (7_1_eco_design.log,
7_2_eco_hold.log, 7_3_eco_shift.log)::

   eco: 6_final                    setup    -16.5 tns      -39.6 hold     36.4 hold fails     0 slew  269 cap   0
   eco: setup repair               setup      7.3 tns        0.0 hold     19.4 hold fails     0 slew    0 cap   0
   eco: 7_1_eco                    setup    114.0 tns        0.0 hold    -12.2 hold fails     8 slew    2 cap   0
   eco: setup budget kept          setup    114.0 tns        0.0 hold     -3.8 hold fails     1 slew    0 cap   0
   eco: 7_2_eco                    setup    906.4 tns        0.0 hold    -45.0 hold fails  1263 slew    0 cap   0
   eco: setup budget kept          setup    906.4 tns        0.0 hold    -40.3 hold fails    29 slew    0 cap   0

The routed 7_eco against the ECO's estimate
===========================================

Read on 7_eco with its own extracted parasitics (flow/top_eco_launch.tcl,
8_1_launch_shift.log, 8_1_launch_func.log, 8_2_launch_insert.log)::

   launch: 7_eco slow fast          setup    906.4 tns        0.0 hold    -35.2 hold fails    32 slew  117 cap   0
   launch: 7_eco fast               setup    113.9 tns        0.0 hold      6.1 hold fails     0 slew    6 cap   0
   launch: 7_eco func slow          setup    -23.2 tns      -73.9 hold     71.2 hold fails     0 slew  117 cap   0

The functional hold at FF was met (+6.1 ps). Shift-mode hold missed on 32
endpoints, the worst u_formatter.shifted[5] at -35.2 ps, as the ECO had
foreseen. Setup and slew, which the ECO's estimate gave as met, missed:
setup by 23.2 ps on 5 endpoints (u_accumulators.g_slice[3].slice_value[10],
[22], [7], [2] and u_core_access.lane_read_data[4]) and slew on 117 pins at
SS, up to 449.8 ps, mostly on the accumulator RAMs' read_data flops (69
SDFHx1 drivers), OAI22x1 gates (16) and BUFx2 (15) behind them, and on 8 of
the lanes' output nets.

Diagnosis
=========

The ECO times its changes on placement estimates over the extracted
parasitics of 6_final, and then routes every net again (runs/top-eco-22.rst),
so what it reads as met is not what the new wires give. Its shift step
checks only shift-mode hold and the setup budget of the endpoints it
delays, while its legalization moved 2,150 cells in the crowded region of
the accumulator RAM columns; the slew misses lie on nets there. Whether those
moves or the new routing made them was not separated.

The hold that remained is the formatter's: the shift amount's registers
(u_axi_slave.out_shift, axi_clk) launch about 100 ps ahead of the
formatter's gated pipeline clock, and the formatter's data pins also end the
history path, whose setup leaves no room for a delay cell there
(runs/top-eco-21.rst). On 6_final the setup slack through the pins of the
shift amount's decoder, ahead of the point where the history path joins,
read 440 to 530 ps at SS.

The repair on the routed wires
==============================

flow/top_eco_launch.tcl works on 7_eco and its extracted parasitics:

- list: every hold path below 5 ps in shift mode (SS and FF loaded) and in
  the functional mode at FF, with its slack and its cells' input pins: 56
  endpoints and 228 paths in shift mode, none in the functional mode.
- insert, functional mode at SS: repair_design with a 10% slew margin,
  repair_timing for setup with a 5 ps margin and no buffering, then for each
  listed path, worst first, a delay cell at the pin of the most setup slack
  through it, for two and a half times its shortfall, each keeping that
  slack at 30 ps or more; legalization of the new and resized cells, and
  global routing of the changed nets.
- route: detailed routing of the changed nets, fill, extraction, 8_eco.*.

Its own lines (8_2_launch_insert.log)::

   [INFO RSZ-0034] Found 157 slew violations.
   [INFO RSZ-0038] Inserted 178 buffers in 152 nets.
   launch: slew repair              setup     -5.1 tns       -5.1 hold     64.2 hold fails     0 slew    3 cap   0
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   launch: setup repair             setup      8.4 tns        0.0 hold     64.2 hold fails     0 slew    3 cap   0
   launch: 89 delay cells
   launch: legalized, 269 moved     setup      8.4 tns        0.0 hold     64.2 hold fails     0 slew    3 cap   0
   launch: 0 endpoints below the setup margin and their slack before

The three pins left over the slew limit are the inputs of three repair
buffers (load_slew2916, wire2915, wire2934) on the write data of accumulator
RAM 0 (write_data[135] and [139]), driven by an INVx4 that also feeds a
third buffer; repair_design did not change them. The delay cells went in
front of the decoder's pins (for example _29216_/C, HB4xp67, 101.7 ps at SS,
setup through the pin 504.0 to 402.3 ps), not at the formatter's data pins.

Sign-off of 7_eco
=================

``signoff run signoff/bf_top.toml -D layout=7_eco --record -j 10`` (79 min,
beside the repair stage's routing for its first 6 minutes, then beside
`make checks` and the scan simulations), recorded in runs/signoff.csv::

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 117 pins over; worst _29507_/D 0.4498 ns (at most 0.32), _29505_/Y 0.4382 ns (at most 0.32)
           fail slew/func/TT: 12 pins over; worst input930/A 0.3905 ns (at most 0.32), wire4904/A 0.3838 ns (at most 0.32)
           fail slew/func/FF: 6 pins over; worst wire4904/A 0.3838 ns (at most 0.32), wire4900/A 0.3751 ns (at most 0.32)
   OPEN  slack        39 of 42 items passed
           fail setup/func/SS: -0.023151 ns (at least 0), u_link_out.u_accumulators.capture_select[3]$_SDFF_PP0_/QN to u_link_out.u_accumulators.g_slice[3].slice_value[10]$_DFF_P_/D; 5 of 16317 endpoints miss, by 0.07386 ns in all
           fail hold/shift/FF: -0.035185 ns (at least 0), u_registers.u_axi_slave.out_shift[4]$_SDFFE_PN0P_/QN to u_link_out.u_lag.u_formatter.shifted[5]$_DFF_P_/D; 31 of 16317 endpoints miss, by 0.4488 ns in all
           fail output_hold/shift/FF: -0.015842 ns (at least 0), u_registers.u_axi_slave.arready$_SDFFE_PN0P_/QN to s_axi_arready; 1 of 92 endpoints miss, by 0.01584 ns in all
   FAIL  clocks       13 of 14 items passed
           fail pending/*: nothing fails under the pending row bf_top:clocks: remove the row
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   FAIL  levels       1 of 2 items passed
           fail pending/*: nothing fails under the pending row bf_top:levels: remove the row
   SIGNOFF FAIL bf_top (not signed off): 25 passed; failed: clocks, levels; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Functional hold passes at every corner (+6.1 ps at FF, at the formatter),
shift hold at SS (+29.2 ps) and TT (+4.9 ps), and every clock item: clock
slew 56.9 ps at TT against 60 ps (66.8 ps in top-eco-21; this ECO buffered
two long clock leaves, and which of the tree's changes gave the difference was
not separated) and the port registers' skew. Static IR drop is 0.90%
on VDD and 1.08% on VSS. The two failed checks fail only on their pending
rows, whose items now pass: the run read the pending list as it stood when it
started, with the rows bf_top:clocks and bf_top:levels, which were removed
during the run (commit of this record). The slack and electrical rows were
rewritten with this run's figures.

Project checks on 7_eco with lane-eco-24
========================================

``make checks TOP_LAYOUT=7_eco`` (the ir_drop check read this run's and
lane-eco-24's sign-off reports with --reports)::

   FAIL flat_timing: flat_setup_slack_func_slow -23.15 ps
   PASS flat_timing: flat_hold_slack_func_fast 6.06 ps
   PASS flat_timing: flat_hold_slack_shift_slow 18.68 ps
   FAIL flat_timing: flat_hold_slack_shift_fast -38.29 ps
   FAIL capture_skew: 110.95 to 112.71 ps at SS, 50.01 to 50.99 ps at FF over the eight lanes, at most 40 ps
   FAIL clock_tree: core_clk_insertion_slow 604.37 ps, at most 595 ps
   FAIL clock_tree: core_clk_skew_slow 308.29 ps, at most 100 ps
   PASS clock_tree: tx_fclk_insertion_slow 437.31 ps, at most 714 ps
   FAIL clock_tree: lane_core_clk_insertion 254.24 ps, at most 250 ps
   PASS output_skew: output_skew_slow 49.50 ps, output_skew_fast 20.88 ps, at most 60 ps
   PASS slvt_share: overall 6.69 % SLVT (lane 6.33 %, top 8.83 %), at most 28 %
   PASS lane_utilization: 59.11 %, target 58 % +-3 points
   PASS lane_channels: widest of 7 channels 4.320 um, at most 12 um
   PASS ir_drop: VDD 1.065 %, VSS 1.266 % over both levels, at most 2.5 %

The flat shift hold at SS, which missed by 34.3 ps at the lanes' rx_frame
capture flops with lane-eco-20, is met with the lane's new capture path. The
per-lane capture skew came down from 173.6 to 112.7 ps at SS and is still
over its 40 ps; its remaining spread in the routed lane was not traced.

`make scan-sim scan-select` on the 7_eco netlists: the lane's 5 chains and
the top's 48 chains flush (75 s and 385 s), and the scan enables are at 0 on
6,980 of 6,980 lane and 6,388 of 6,388 top scan flops in the functional mode.

What is open after it
=====================

- The repair stage's routing (flow/top_eco_launch.tcl, route step): the
  changed nets were routed among every kept wire of 7_eco, and its first pass
  ended at 5,004 violations (855 shorts on M3, 782 on M5, 230 on M7), much as
  the incremental routing of run top-eco-21 stalled. The ECO's full reroute
  (every wire removed, guides for all) converged in runs top-eco-22 and
  top-eco-24 in about 78 minutes; the next attempt should route the repair
  that way, or clear the wires around each changed cell.
- The repair's estimate left 3 slew pins on accumulator RAM 0's write data
  (an INVx4 driving three repair buffers); resizing that driver on the routed
  wires, as the lane's ECO does, is not in the stage.
- The ECO's shift step checks neither functional slew nor functional setup
  after its legalization moves cells; the slew and setup misses of 7_eco lie
  where it moved 2,150 cells. Not separated from the effect of routing every
  net again.
- Capture skew, flat core_clk insertion and skew, the lane's insertion share.
