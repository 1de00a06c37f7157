=====================================================================
top-repair-31: top of commit 3f267ce's RTL routed, ECO and repair (12_eco)
=====================================================================

.. image:: figures/top-repair-31.png

The top of the RTL and constraints of commit 3f267ce (flow of commits 5ddcdff
and 6a47697), built with the Makefile's stages at 14 threads on the views of
run lane-eco-30, up to global routing in run top-grt-30 (same stage hashes).
Detailed routing, the ECO (7_eco) and the new repair stage (make
top-eco-repair, 7_eco to 12_eco) ran in this run. The picture shows 12_eco.

Build
=====

================================ ===========================================
Step                             Time and result
================================ ===========================================
Detailed routing                 34 min, 0 violations
ECO (make top-eco), 7_eco        about 60 min; estimate after its steps:
                                 setup +16.7 ps, hold at FF +2.5 ps, shift
                                 hold +5.6 ps (1,062 endpoints repaired);
                                 routed to 0 violations
Repair (make top-eco-repair)     11:48 to 13:08; 274 hold paths listed, 200
                                 delay cells; setup -78.6 to +10.7 ps on
                                 the extracted wires of 7_eco; 5 endpoints
                                 left below the 30 ps setup margin (17.6 to
                                 28.5 ps). Its routing of the changed nets
                                 ended with 1,091 router violations, the
                                 same from the 9th to the last iteration;
                                 not traced (sign-off's drc passes, below)
================================ ===========================================

7_eco, read with its own SPEF and one corner a session (flow STA, not
sign-off): functional setup -78.6 ps at SS (TNS -594.9 ps), worst into
u_accumulators.g_slice[5].slice_value[17]/D, through a BUFx2 with ten loads,
long wire buffers and nine hold buffers (hold17xxx) that the global routing
repair put on that D pin; functional hold -11.4 ps at FF (21 endpoints);
shift hold -46.7 ps at FF (AXI outputs, s_axi_arready worst).

Sign-off of 12_eco
==================

``signoff run signoff/bf_top.toml --record -j 10`` (33 min), recorded in
runs/signoff.csv: SIGNOFF FAIL, 26 passed; failed: slack, clocks, electrical::

   fail hold/shift/FF: -0.018508 ns, g_slice[7].slice_value[22]/QN to g_ram[2].u_ram.u_macro/wd_in[246]; 3 of 9567 endpoints miss
   fail slew/func/SS: 1 pins over; worst _30902_/B 0.3258 ns (at most 0.32)
   fail slew/func/TT (clocks): 197.02 ps (at most 60), g_slice[5].slice_value[15]/CLK; 42 of 6406 pins over
   PASS lvs, PASS drc

Setup slack +7.5 ps, cell area 7,651.5 um2, power 224.38 mW.

Project checks on 12_eco with lane-eco-30
=========================================

checks/run_checks.py, every item (ir_drop after sign-off)::

   PASS flat_timing: func setup +7.52 ps SS, func hold +9.16 ps FF, shift hold +70.17 ps SS, +3.45 ps FF
   PASS capture_skew: 10.56 ps SS, 4.81 ps FF worst lane (at most 40)
   FAIL clock_tree: core_clk insertion 720.54 ps, skew 421.13 ps (595, 100); lane 253.50 ps (250); tx_fclk 456.07 ps PASS
   FAIL output_skew: 67.26 ps SS (60), 27.62 ps FF
   PASS slvt_share 7.50 %, lane_utilization 58.08 %, lane_channels 4.32 um, scan_data_pins
   PASS ir_drop: VDD 1.14 %, VSS 1.31 %

make scan-sim scan-select: PASS (top 48 chains; SE at 0 on 6,402 of 6,402
scan flops). make top-routed-views wrote bf_top.lef and bf_top_{slow,fast,
typical}.lib from 12_eco.

Not done
========

The three sign-off misses, the clock leaf slew at the slice_value flops (not
traced; 7_eco was not read for it), the router's 1,091 violations and the
clock tree figures are open. On 4_cts the functional-mode hold checks at scan
flops' SI pins (scan hops into the gated slice clocks, about 90 ps later than
the RAM read flops) drew hold buffers onto nets shared with functional paths;
SI captures nothing with SE at 0, which a functional-mode exception would use,
not tried.
