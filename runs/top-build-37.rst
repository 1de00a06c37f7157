=====================================================================
top-build-37: the top of this revision's flow from a clean checkout
=====================================================================

.. image:: figures/top-build-37.png

Run top-build-37 built the top with this revision's Makefile (the top
stages of commit e7e0f7c, 14 threads) from an empty build folder, on the
lane of run lane-eco-37, one make call a stage: ``make top-final``,
``top-eco`` and ``top-eco-repair`` (05:48 to 11:03 UTC on 2026-12-27, with
the lane), then ``make top-eco-finish``, ``top-eco-finish2``,
``top-eco-finish3``, ``top-routed-views`` and ``make signoff`` (11:34 to
15:06). Every top stage reads that lane's routed views. The first
``top-eco-finish`` call was stopped at 11:16 in its insert step, when the
machine's runs were ended; the second ran the stage again from 12_eco. The
picture shows the cell density of 14_eco.

Build
=====

================================ ===========================================
Step                             Time and result
================================ ===========================================
Synthesis                        1.0 min, 30,185 cells (76,400 um2 with the
                                 lanes and SRAMs), the count of top-grt-30
Floorplan and placement          15 min (global placement 12.1 min)
Clock tree and shift pass        7 min; register_tree: 4,912 registers and
                                 21 clock gates on 37 taps, tap medians
                                 616.4 to 631.4 ps after 85 delay buffers
Global routing and repair        34.4 min
Detailed routing                 32.9 min, 0 violations, 26.7 GB peak
make top-final, whole            07:32 to 09:13 UTC
ECO (make top-eco), 7_eco        09:13 to 10:07; 6_final read setup -55.4
                                 ps at SS (TNS -467.0 ps) and 135 slew
                                 pins; after the design, hold and shift
                                 steps the estimate read setup +30.1 ps,
                                 hold at FF +5.2 ps, shift hold -5.1 ps
                                 (one endpoint); 85 functional and 1,138
                                 shift hold endpoints repaired; routing
                                 34.8 min, 0 violations
Repair (make top-eco-repair)     from 10:07; on 7_eco's extracted wires:
                                 setup -32.9 ps at SS (TNS -84.2 ps), hold
                                 -18.6 ps at FF (35 endpoints), shift hold
                                 -26.8 ps (66 endpoints), 42 slew pins;
                                 after slew and setup repair +11.0 ps; 342
                                 hold paths listed, 306 delay cells, 0
                                 endpoints left below the setup margin;
                                 the changed nets routed among the kept
                                 wires in 41.5 min, 0 violations; 12_eco
                                 written at 11:03
Last ECO, clock steps            79 copies of the slice clock gates on 40
(make top-eco-finish)            feed pins, 106 hold cells taken out, 25
                                 clock steps; 0 long leaves split; 3 split
                                 buffers moved beside the early flops, 13
                                 steps in front of the early tap (139.5 ps
                                 on estimates); 0 slew drivers swapped
Last ECO, first repair pass      on 13_0_eco (529 changed nets estimated):
(13_5_eco)                       setup -24.6 ps at SS (TNS -98.0 ps), hold
                                 -23.6 ps at FF, shift hold -65.6 ps; 291
                                 functional and 1,161 shift hold paths
                                 listed, 1,293 delay cells; routing 40.2
                                 min, the router's own count ends at 0;
                                 11:34 to 12:39
Second pass (make                on 13_5_eco's extracted wires: setup +6.1
top-eco-finish2, 13_eco)         ps, hold +13.8 ps at FF, shift hold -9.3 ps
                                 (15 endpoints below 0); 337 hold paths, 324
                                 delay cells; routing 34.2 min, count 0;
                                 12:39 to 13:25
Third pass (make                 on 13_eco's extracted wires: setup +8.7 ps,
top-eco-finish3, 14_eco)         hold +14.9 ps at FF, shift hold -0.9 ps (1
                                 endpoint); 26 delay cells; routing 25.9
                                 min, count 0, 26.6 GB peak; 13:25 to 14:01
Routed views                     14:01 to 14:02
make signoff                     14:02 to 15:06, exit status 2 (below)
================================ ===========================================

The insert step of flow/top_eco_fix.tcl ran through in all four passes
(12_eco, 13_5_eco, 13_eco, 14_eco). None of their hold lists
(12_fix_*.tcl, 13_5_fix_*.tcl, 13_fix_*.tcl, 14_fix_*.tcl) names an early
flop's split buffer, and the proc prints nothing when it skips a pin, so
whether the skip of load pins on kept nets acted in this build was not
read. A probe outside the flow loaded this build's
7_eco.odb in OpenROAD, took the proc kept_load from flow/top_eco_fix.tcl and
applied it to the inputs of the early flops' split buffers (early_split_*,
whose nets flow/post_cts.tcl keeps dont_touch) and to the first load beyond
each::

   probe: early_split_46684/A net _06669_ dont_touch 1 kept_load 1
   probe: beyond hold14398/A kept_load 0
   probe: 5 split buffer inputs kept, 0 free

make signoff
============

``make signoff`` found the lane, the top and both routed views up to date
and ran the placement check of the top (PASSED), then each step in turn:

================================ ===========================================
Step                             Result
================================ ===========================================
Lane sign-off                    SIGNOFF PASS, 27 passed (its record item
                                 against run lane-eco-37's row), 11.6 min
Top sign-off                     SIGNOFF PASS, 30 passed, 26.5 min; not
                                 applicable: frozen, antenna, rebuilt,
                                 faults
Scan shift (make scan-sim)       PASS: lane 5 chains (40 s), top 48 chains
                                 with the lanes' netlists (257 s)
Reset X (make reset-x)           PASS
Scan ports in functional mode    PASS: lane 6,986 of 6,986 and top 6,402 of
(make scan-select)               6,402 scan flops with SE at 0
Project checks (make checks)     8 passed, 1 failed: clock_tree (below)
================================ ===========================================

The top's figures in runs/signoff.csv come from a second whole run,
``signoff run signoff/bf_top.toml --record -j 10`` with its own output
folder, 14:47 to 15:23 beside the project's checks: SIGNOFF PASS, 29 passed
(record not applicable), the same figures as the run in ``make signoff``.

The top's sign-off figures, functional mode unless named:

================================ ===========================================
Item                             Figure
================================ ===========================================
Setup, SS                        +13.4 ps (u_link_out.u_lag.update_select[4]
                                 to u_packetizer.next_word[18]/D); +190.3
                                 ps at TT, +262.0 ps at FF
Hold                             +15.3 ps at FF (u_axi_slave.gates[0] to
                                 u_integration.gate_limit[0]/D), +34.3 ps
                                 at SS
Shift hold                       +70.3 ps at SS, +38.7 ps at TT, +8.3 ps at
                                 FF (g_slice[6].slice_value[11] to g_ram[2]
                                 wd_in[203]); output hold +25.6 ps at FF
                                 (s_axi_bresp[1])
Slew and capacitance             0 pins over at any corner; worst slew
                                 295.6 ps at SS (eco_gate_input3_019582/A)
                                 against 320 ps; clock pins 49.9 ps at TT
                                 against 60 ps
Static IR drop                   0.94% VDD, 1.08% VSS (limit 1.5%)
Routing and DRC                  0 opens, 0 shorts, 0 violations; DRC 0
                                 outside the stock blocks' classes
Power, workload, TT              225.1 mW (200.0 mW of it the SRAMs' Liberty
                                 figures)
Cell area, wire length           7,799 um2; 875,697 um
================================ ===========================================

The project's checks (checks/run_checks.py, stage 14_eco, with the lane's
7_eco): flat setup +13.43 ps (func, SS), flat hold +4.82 ps (func, FF,
inside the lanes), shift hold +70.28 ps (SS) and +13.51 ps (FF); capture
skew 11.07 ps at SS and 5.08 ps at FF at most (lane 7); lane core_clk
insertion 247.72 ps against its 250 ps share; tx_fclk insertion 620.51 ps
against 714 ps; output skew 17.21 ps at SS, 3.61 ps at FF; SLVT 10.35%
overall (lane 10.65%, top 8.69%); lane utilization 58.40%; widest channel
4.320 um; IR drop summed over the levels 1.176% VDD, 1.306% VSS; scan data
pins pass. clock_tree fails: core_clk insertion 603.67 ps against 595 ps
and skew 121.16 ps against 100 ps at SS. The latest sink is an accumulator
slice flop (g_slice[1].slice_value[30]), the earliest the forwarded clock's
flop (u_link_out.tx_fclk, 482.51 ps); the lanes' flops lie from 523.87 to
576.27 ps. Both are rows of signoff/pending
(flat_core_clk), as on the layout of run top-finish-35 (603.95 ps and
113.46 ps), so ``make signoff`` exits with status 2 while they stand.

What is open
============

- core_clk insertion 603.67 ps and skew 121.16 ps at SS against 595 ps and
  100 ps (signoff/pending, flat_core_clk).
- The skip of load pins on kept nets in flow/top_eco_fix.tcl was applied to
  the split buffers' pins only in the probe above; whether it acted in the
  flow's passes was not read (it prints nothing).
- Routed results do not repeat from one build to the next, so another
  clean build will not give these figures exactly.
