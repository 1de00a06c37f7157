=====================================================================
top-launch-25: repair stage routed whole, threshold swaps (9_eco)
=====================================================================

.. image:: figures/top-launch-25.png

Run top-launch-25 went on from the routed 7_eco of run top-eco-24 (views of
lane-eco-24) with `make top-eco-launch` (commit f094a70) and `make
top-eco-swap` (commit d8345da), at 14 threads. `signoff` read 9_eco. The
picture shows the cell density of 9_eco.

Run
===

================================ ============================================
Step                             Time and result
================================ ============================================
Lists on 7_eco                   shift mode SS and FF: 117 endpoints, 319
                                 paths below 8 ps; functional FF: none
Insert (functional, SS)          slew repair 117 to 3 pins, setup repair to
                                 +10.1 ps (hold at SS 64.2 to 48.6 ps), 2
                                 drivers upsized (3 to 0 pins), 152 delay
                                 cells for 321 paths, 332 cells moved by
                                 legalization, 0 endpoints losing setup;
                                 global routing of all 53,211 nets, 0
                                 overflow
Detailed routing, every net      86.5 min, peak 25.3 GB, 0 violations
                                 (12,280, 1,597, 929, 12, 1, 1, 0)
Threshold swaps on 8_eco         lists: shift 49 endpoints, 206 cell outputs;
                                 functional FF none. 5 cells lower for
                                 setup, 9 drivers lower for slew, 57 steps
                                 up on listed hold cells, 45 cells changed
Last repair, wires kept          lists on 9_eco: 49 endpoints, 87 paths;
(flow/top_eco_fix.tcl)           slew repair 41 to 0 pins by its estimate
                                 (76 nets), 55 delay cells, 131 cells moved;
                                 its detailed routing was stopped in its
                                 first pass when the session's runs ended,
                                 so 10_eco was not written
================================ ============================================

Read on the routed and extracted databases (9_1_swap_*.log, 9_2_swap.log)::

   swap: 8_eco slow fast            setup    906.4 tns        0.0 hold    -33.8 hold fails    29 slew   77 cap   0
   swap: 8_eco fast                 setup    115.1 tns        0.0 hold      8.2 hold fails     0 slew    0 cap   0
   swap: 8_eco func slow            setup    -52.7 tns     -109.3 hold     48.5 hold fails     0 slew   77 cap   0
   swap: setup                      setup      5.2 tns        0.0 hold     48.5 hold fails     0 slew   77 cap   0
   swap: slew                       setup      5.2 tns        0.0 hold     48.5 hold fails     0 slew   41 cap   0

Routed whole, 8_eco missed setup by 52.7 ps at SS (u_packetizer.next_word
and u_accumulators.base[17]) where the insert step's estimate on 7_eco's
wires had read +10.1 ps, and had 77 slew pins where it had read none: each
routing of every net moves the parasitics of nets that nothing changed.
The swaps, which change no wire, met setup with 5 cells.

Sign-off of 9_eco
=================

``signoff run signoff/bf_top.toml -D layout=9_eco --record -j 10`` (86 min),
recorded in runs/signoff.csv::

   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 41 pins over; worst _30182_/B1 0.389 ns (at most 0.32), _30574_/A2 0.3827 ns (at most 0.32)
           fail slew/shift/SS: 41 pins over; worst _30182_/B1 0.389 ns (at most 0.32), _30574_/A2 0.3827 ns (at most 0.32)
   OPEN  slack        40 of 42 items passed
           fail hold/shift/TT: -0.010642 ns (at least 0), u_registers.u_core_access.state[0]$_SDFFE_PP0P_/QN to u_registers.u_core_access.phase_request$_SDFFE_PP0P_/SI; 4 of 16317 endpoints miss
           fail hold/shift/FF: -0.033798 ns (at least 0), u_link_out.u_accumulators.g_slice[3].slice_value[10]$_DFF_P_/QN to u_link_out.u_accumulators.g_ram[5].u_ram.u_macro/wd_in[106]; 24 of 16317 endpoints miss
   SIGNOFF OPEN bf_top (not signed off): 27 passed; open: slack, electrical

Functional setup +5.2 ps at SS, +103.5 ps at TT, +115.1 ps at FF;
functional hold +48.5 ps at SS, +31.4 ps at TT, +8.2 ps at FF; shift hold
+6.5 ps at SS; output hold met at every corner (s_axi_arready +4.1 ps at FF
in shift mode); clock slew 57.0 ps at TT; slew met at TT and FF; clocks,
levels, LVS, routing, DRC and IR (0.90% VDD, 1.08% VSS) pass; cell area
7,449.9 um2; power 224.2 mW. `make checks` and the scan simulations were not
run on 9_eco; their figures of record are 7_eco's (runs/top-eco-24.rst).

Diagnosis
=========

The new shift hold misses (accumulator RAM wd_in, u_core_access) are on paths
that the insert step's setup and slew repair made faster: its hold lists were
read on 7_eco before those repairs, and the session times the functional mode
at SS only. The remaining slew pins are on nets whose routed wires differ from
the estimate, in the crowded accumulator RAM region.

What is open after it
=====================

- Route the last repair (flow/top_eco_fix.tcl, `make top-eco-fix`) to
  10_eco and sign it off; whether its routing among the kept wires
  converges is not known.
- The repair stages list hold before their setup and slew repair; the lists
  should be read after it.
- flow/top_eco_fix.tcl is a copy of flow/top_eco_launch.tcl with three steps
  changed; both should become one script with the database names as
  parameters when the stage is next rebuilt.
- Lane ECO router report: of 40 net-to-net shorts sampled from the lane's
  7_eco_drc.rpt (392 in all), in 38 only one of the two nets has a wire at the
  marker in the written 7_eco.def and in 2 neither (vias and patches not
  counted); the report does not describe the written wires, for a reason not
  traced.
