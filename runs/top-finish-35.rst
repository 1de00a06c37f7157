===============================================================================
top-finish-35: the last ECO with cloned slice gates and a matched scan trunk
===============================================================================

.. image:: figures/top-finish-35.png

Run top-finish-35 took 12_eco of run top-repair-31 through ``make
top-eco-finish`` (commit 68f9485), ``make top-eco-finish2`` (commit 6fb0e0e)
and ``make top-eco-finish3`` (commit f1973d8), 14 threads, with the lane of
run lane-eco-35. Its 14_eco is the top's layout of this revision and reads
SIGNOFF PASS. The picture shows the placement density of 14_eco.

Changes against run top-finish-34
=================================

- 13_0_gates (flow/gate_clones.tcl) as at commit 1e4aa6b, except that each
  enable and scan enable trunk buffer (BUFx12f at its groups' centre) gets a
  second BUFx12f beside the net's driver when it stands more than 80 um from
  it. On top-finish-34 the scan enable trunk hung 150 um from its BUFx24
  driver on a net of 39 other loads and read 399 ps of slew routed. A first
  try of this run at commit f3e088f put the trunk buffer itself beside the
  driver; its span over the groups read up to 866 ps on estimates (44 pins
  over 320 ps after 13_0_slew), and that try was stopped in its first repair
  pass.
- 13_0_clock: delay buffers go from the scan trunk's end while a lane's
  scan_clk pin trails its core_clk pin by more than 5 ps at TT, with a probe
  clock on the scan port and the test mode set. Routed, the scan trunk's
  lower branch (lanes 4 to 7) was about 13 ps later than its upper one while
  the core trunk was even, so the flat shift hold of lanes 4 and 5
  (link_reset_request_n to the link reset synchronizer, the lane's core tree
  to its link tree) read -1.31 and -0.89 ps at FF on 14_eco; the lane is
  signed off with both pins at one arrival. This run: 13.06 ps at lane 5
  before, 4.10 ps after one of the seven delay buffers went.
- The repair's steps twice: on 13_0_eco (13_5_eco, stage top-eco-finish),
  then on 13_5_eco's routed and extracted wires (13_eco, stage
  top-eco-finish2, flow/top_eco_fix_second.tcl). The second pass's insert
  step stopped three times with signal 11 inside repair_timing -setup, each
  time in the global router's callback on a netlist change (SwapPinsMove,
  then UnbufferMove, then VTSwapSpeedMove); the sessions that ran through
  had called repair_design first. The wrapper now calls repair_design ahead
  of repair_timing and runs it without pin swaps and buffer removal; the
  fourth try ran through. top-eco-finish's steps had completed on the first
  try, and its stamp was written by hand when the stage was split (commit
  2f46eec), its hash unchanged.

Build
=====

================================ ===========================================
Step                             Result
================================ ===========================================
13_0_gates                       80 copies, 107 hold cells out, 29 clock
                                 steps, 205 cells legalized
13_0_clock                       one scan trunk delay buffer out; no leaf
                                 split; 3 early split buffers moved; 13 tap
                                 steps (278.2 to 134.3 ps from the tap's
                                 flops to the latest register on estimates)
13_0_slew                        1 threshold swap; no slew violation left
First pass (13_5_eco)            1,163 shift-mode and 302 functional
                                 endpoints below 15 ps; 1,291 delay cells;
                                 setup +14.6 ps on estimates; detailed
                                 routing 25.5 min, peak 27.8 GB, ends at 598
                                 violations of the router's own count
13_5_eco, extracted              setup -4.7 ps at SS (4 endpoints); shift
                                 hold -22.4 ps (10 endpoints); no slew
Second pass (13_eco)             299 shift-mode and 3 functional endpoints
                                 below 15 ps; repair_design 3 buffers on 7
                                 nets; setup -4.7 to +11.4 ps with 3
                                 threshold swaps; 301 delay cells; detailed
                                 routing 24.3 min, peak 27.8 GB; 3,736, 339,
                                 4,715, 575, 490, then 270 violations of the
                                 router's own count
================================ ===========================================

Sign-off of 13_eco
==================

``signoff run signoff/bf_top.toml --record -j 10`` on 13_eco (44 min, beside
the project's checks), at commit 6fb0e0e, recorded in runs/signoff.csv and
replaced there by the run on 14_eco below::

   PASS  electrical   13 of 13 items passed
   FAIL  slack        41 of 42 items passed
           fail hold/shift/FF: -0.003614 ns (at least 0), u_link_out.u_accumulators.g_slice[0].slice_value[6]$_DFF_P_/QN to u_link_out.u_accumulators.g_ram[4].u_ram.u_macro/wd_in[6]; 1 of 9639 endpoints miss
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL bf_top (not signed off): 28 passed; failed: slack; not
   applicable: frozen, antenna, rebuilt, faults, record

================================ ===========================================
Figure                           13_eco
================================ ===========================================
Setup func SS / TT               +4.8 ps (capture_select[7] to
                                 g_slice[6].slice_value[29]/D) / +182.1 ps
Hold func FF / SS                +15.0 ps (u_axi_slave.core_request to
                                 u_core_access.state[0]) / +35.3 ps
Hold shift SS / TT / FF          +63.3 / +31.6 / -3.6 ps (FF and TT:
                                 g_slice[0].slice_value[6] to g_ram[4]
                                 wd_in[6])
Output hold shift FF             +13.6 ps (scan_out[3])
Worst slew SS                    312.7 ps (eco_gate_input5_019666/A, a
                                 group buffer of the copies' enables)
Clock slew TT                    46.2 ps (limit 60 ps)
Static IR drop VDD / VSS         0.91 / 1.08% (the top's 1.5%)
Cell area, power                 7,794.5 um2, 225.16 mW
================================ ===========================================

The one miss is a slice flop to RAM input in shift mode, the class that
top-finish-34 missed at 12 endpoints: the second pass listed the hold paths
on 13_5_eco, and the routing of its own changes made this one faster.
Equivalence, LVS, the gate-level bench, IR drop, the routing check and DRC
passed.

Third pass (14_eco)
===================

The stage top-eco-finish3 (commit f1973d8) runs the repair's steps once more
on 13_eco's routed and extracted wires, with the same margins and
flow/top_eco_fix_second.tcl: 60 shift-mode and 1 functional endpoints below
15 ps listed; repair_design 3 buffers on 7 nets over the margin; setup +12.8
ps at SS on estimates after 2 threshold swaps; 61 delay cells; detailed
routing 30.1 min, peak 26.4 GB, 1,137, 199, 165, then 0 violations of the
router's own count.

``signoff run signoff/bf_top.toml --record -j 10 -D layout=14_eco`` (41 min,
beside the checks), at commit f1973d8, recorded in runs/signoff.csv::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS bf_top: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record

================================ ===========================================
Figure                           14_eco
================================ ===========================================
Setup func SS / TT               +12.6 ps (u_lag.update_select[0] to
                                 u_packetizer.next_word[25]/D) / +182.2 ps
Hold func FF / SS                +15.1 ps / +35.1 ps
Hold shift SS / TT / FF          +63.1 / +36.3 / +12.5 ps (FF:
                                 g_slice[0].slice_value[6] to g_ram[4]
                                 wd_in[6], -3.6 ps on 13_eco)
Output hold shift FF             +20.9 ps (s_axi_rdata[0])
Worst slew SS                    312.4 ps (eco_gate_input5_019666/A)
Clock slew TT                    46.3 ps (limit 60 ps)
Static IR drop VDD / VSS         0.91 / 1.08% (the top's 1.5%)
Cell area, power                 7,799.4 um2, 225.16 mW
================================ ===========================================

Project's checks
================

checks/run_checks.py with the stage 14_eco and the lane of lane-eco-35
(``--only`` all but ir_drop, then ir_drop), at commit f1973d8; the same
checks on 13_eco (commit 6fb0e0e) read within 0.2 ps of these but flat setup
(+4.82 ps there):

=================================== ===================== =====================
Check                               top-finish-33         this run
=================================== ===================== =====================
core_clk insertion SS (595 ps)      707.25 ps             603.95 ps (latest
                                                          g_slice[1]
                                                          .slice_value[8])
core_clk skew SS (100 ps)           278.97 ps             113.46 ps (earliest
                                                          the output flops'
                                                          tap)
tx_fclk insertion SS (714 ps)       566.27 ps             628.48 ps
Lane core_clk insertion (250 ps)    255.41 ps             247.31 ps
Capture skew, worst lane, SS / FF   10.89 / 5.03 ps       10.89 / 5.03 ps
Flat func setup SS / hold FF        +3.19 / +9.95 ps      +12.64 / +5.13 ps
Flat shift hold SS / FF             +76.19 / -1.80 ps     +63.13 / +9.52 ps
                                                          (FF: lane 4,
                                                          link_reset_request_n
                                                          to the link reset
                                                          synchronizer)
Output skew SS / FF (60 ps)         17.18 / 3.60 ps       17.13 / 3.58 ps
SLVT share overall                  10.39%                10.36%
Lane utilization, channels          58.45%, 4.32 um       58.40%, 4.32 um
IR drop summed, VDD / VSS (2.5%)    1.15 / 1.31%          1.15 / 1.30%
=================================== ===================== =====================

Every check passes but clock_tree, which misses core_clk insertion by 8.95 ps
and skew by 13.46 ps (signoff/pending). The flat functional hold at FF is the
lane's own path from u_config.g_coefficient[1] to u_correct.shadow (run
lane-eco-35).

``make scan-sim scan-select``: scan shift passes on the lane's netlist (5 chains,
48 s) and on the top's 14_eco netlist with the lanes' (48 chains, 253 s),
with the ICGx3 model of tests/scan/icg_model.sv; scan_select passes at both
levels (6,986 and 6,402 scan flops with SE at 0).

What is open
============

- core_clk insertion (603.95 ps) and skew (113.46 ps) miss their 595 ps and
  100 ps (signoff/pending). The latest registers are slice flops behind the
  copies, whose clock steps (29, up to 630 ps at SS on the top's views) the
  setup into slice_value needs; the earliest is the output flops' tap.
- The second and third repair passes need repair_design ahead of
  repair_timing, or OpenROAD stops in the global router's callback; why was
  not traced.
- Each repair pass's routing moves hold on paths it did not list (the -3.6
  ps on 13_eco); the third pass's margin held on 14_eco, but the stage has no
  rule that repeats it until the routed figures meet.
- The router's own count ended at 598 (13_5_eco) and 270 (13_eco) where
  sign-off's routing check and DRC pass; not traced.
