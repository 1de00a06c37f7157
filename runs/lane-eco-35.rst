=====================================================================
lane-eco-35: the lane's ECO drops three latency-balancing delay buffers
=====================================================================

.. image:: figures/lane-eco-35.png

Run lane-eco-35 ran the lane's ECO again (``make lane-eco lane-routed-views``
at commit f3e088f, 14 threads) on the 6_final of run lane-eco-32, which it
kept: the RTL, the constraints and the stages up to 6_final are those of
lane-eco-33. The ECO (flow/eco.tcl) now also takes delay buffers of the
core_clk tree off the latest register's clock path. The picture shows the
cell density of 7_eco.

Cause
=====

The project's clock tree check read the lane's core_clk insertion from its
pin at 255.41 ps at SS on lane-eco-33, over the plan's 250 ps share. The tree
builder balances the subtrees behind the clock gates against the ungated
register tree with chains of delay buffers (six on core_clk, "inserted 6
delay buffers" in 4_1_cts.log). Routed and extracted, the subtrees behind
them are the latest of the lane. An STA session on lane-eco-33's 7_eco (SS,
derated, outside the flow) grouped the 2,573 core_clk registers by their
clock path:

=================================================== ======= ================
Clock path (gate, delay buffers)                    Sinks   Latency, derated
=================================================== ======= ================
u_output even gate, behind delaybuf_2               168     259.8 to 268.2 ps
four coefficient gates, behind delaybuf_0 and _1    96      262.7 to 265.7 ps
four coefficient gates, behind delaybuf_3 and _4    128     262.1 to 265.1 ps
u_output odd gate, behind delaybuf_2                132     260.4 to 265.2 ps
u_correct shadow gate, no delay buffer              279     255.4 to 259.7 ps
ungated register tree, behind delaybuf_5            1,738   240.5 to 252.9 ps
coefficient gate 1, behind delaybuf_2               32      244.0 to 245.5 ps
=================================================== ======= ================

Fix
===

The budget step, on the extracted parasitics of 6_final and without
derating, as the share is judged, removes the delay buffer nearest to the
latest core_clk register on its clock path while that register lies above
ECO_CLOCK_INSERTION (250 ps), and lists it; the repair step removes the same
buffers before its estimator is set up, and the merged nets are estimated
and routed again. From 7_1_eco_budget.log::

   eco: latest core_clk register u_output.g_even[4].bin_word[41]$_DFF_P_/CLK at 255.01 ps, delay buffer behind it: delaybuf_2_core_clk
   eco: latest core_clk register u_config.g_coefficient[2].coefficient[17]$_DFF_P_/CLK at 254.87 ps, delay buffer behind it: delaybuf_1_core_clk
   eco: latest core_clk register u_config.g_coefficient[6].coefficient[15]$_DFF_P_/CLK at 251.89 ps, delay buffer behind it: delaybuf_4_core_clk
   eco: latest core_clk register u_correct.shadow[4]$_DFF_P_/CLK at 249.21 ps, delay buffer behind it: none
   eco: 3 delay buffers to remove: delaybuf_2_core_clk delaybuf_1_core_clk delaybuf_4_core_clk

Build
=====

================================ ===========================================
Step                             Time and result
================================ ===========================================
ECO budget and repair            three delay buffers removed; 633 hold
                                 endpoints below the margin (693 in
                                 lane-eco-33)
ECO detailed routing             17.3 min, 1,282 nets routed again; the
                                 router's own count ends at 279 (304)
Whole stage, views               34 min; bf_lane.lef is the same file as
                                 lane-eco-33's (cmp)
================================ ===========================================

Sign-off
========

``signoff run signoff/bf_lane.toml --record -j 4`` on 7_eco (28 min, beside
the top's last ECO), at commit f3e088f, recorded in runs/signoff.csv::

   PASS  slack        39 of 39 items passed
   PASS  electrical   13 of 13 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS bf_lane: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

============================== ============================ ==================================
Figure                         lane-eco-33                  lane-eco-35
============================== ============================ ==================================
core_clk insertion from the    255.41 ps                    247.31 ps (u_correct.shadow[4]),
pin, SS (checks/, nominal)                                  earliest 209.59 ps
                                                            (u_config.g_coefficient[1])
Setup func SS                  +74.1 ps                     +74.4 ps (u_reader.read_pointer[0]
                                                            to u_correct.shadow[26]/D)
Hold func FF                   +11.5 ps                     +5.1 ps (u_config.g_coefficient[1]
                                                            .coefficient[23] to
                                                            u_correct.shadow[23]/D)
Hold shift SS / FF             +69.6 / +9.3 ps              +70.6 / +9.9 ps (FF: u_output
                                                            .g_odd[7].bin_word[3] to
                                                            u_fft.vq_even_imag[11]/SI)
Output hold shift SS / FF      +44.1 / +27.0 ps             +44.3 / +27.1 ps (scan_out[3])
Removal shift FF               not listed                   +48.7 ps (link_reset_request_n
                                                            to u_link_reset_sync)
Clock slew TT                  32.6 ps                      32.6 ps
Worst slew, SS                 280.6 ps                     280.7 ps (place2581/A)
Power, workload, TT            6.77 mW                      6.74 mW
Static IR drop VDD / VSS       0.24 / 0.23%                 0.24 / 0.23%
Routing, DRC, LVS, equivalence pass                         pass
Verdict                        SIGNOFF PASS, 26 passed      SIGNOFF PASS, 26 passed
============================== ============================ ==================================

The insertion figure is the STA session's above on this run's 7_eco
(nominal, SS), the figure the project's clock tree check reads; the check's
own reading is in run top-finish-35.

What is open
============

- The lane's core_clk skew grew: the earliest register is now
  u_config.g_coefficient[1] (209.59 ps), whose gate hung behind delaybuf_2
  as well, so the lane's own spread is 37.7 ps where it was 26.3 ps. The
  plan sets no limit on it inside the lane; the functional hold at FF from
  those registers into u_correct.shadow is the lane's worst, at +5.1 ps.
- The ECO router's own report ends at 279 violations, where sign-off's
  routing check and DRC pass on the same database. Not traced.
- flow/eco_procs.tcl takes the first path of one path group in
  worst_slack_to and hold_through (runs/lane-eco-33.rst). Not changed.
