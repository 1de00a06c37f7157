=================================================================
top-grt-20: top on lane-eco-20 with the new trees, global routing
=================================================================

.. image:: figures/top-grt-20.png

Run top-grt-20 built the top of commit 1bc7cdd on the views of run
lane-eco-20 with `make top-cts` and then the flow's global routing step, at
14 threads, from synthesis on. It is the first top with the registers'
H-tree (flow/register_tree.tcl), the lanes' scan clock trunk
(flow/core_trunk.tcl) and clock nets routed from M5
(flow/top_pre_global_route.tcl). Detailed routing was not started in this
session. The picture shows the placement density after global routing.

A first start of the clock tree stage stopped on the check for unbuilt clock
nets, which found a leaf of the builder with 22 registers for clusters of 20;
the check now allows twice a cluster (commit 1bc7cdd), and the stage was run
again from the same placement.

Build
=====

================================ ===========================================
Step                             Time and result
================================ ===========================================
Synthesis                        2 min
Floorplan and placement          about 20 min
Clock tree and shift pass        15 min; 4,725 hold buffers after the tree,
                                 5,606 delay cells in the shift pass
Global routing and repair        21 min, 0 overflow (8.06% of the tracks,
                                 M3 17.3%, M5 14.0%); repair removed 55 and
                                 inserted 50 buffers, resized 152 cells and
                                 added 46 hold buffers
================================ ===========================================

Clock tree
==========

From the flow's log (CTS stage, clock wires estimated on M5)::

   register_tree: 4898 registers and 21 clock gates on 36 taps of 34.7 x 29.6 um, 6 levels, 86 buffers
   register_tree: tap medians 536.5 to 610.2 ps before, 604.7 to 623.9 ps after 92 delay buffers
   core_trunk: 7 wire repeaters removed from core_clock
   core_trunk: flat skew 75.3 ps, lane flops 585.6 to 615.3 ps, registers and memories 556.6 to 631.8 ps
   core_trunk: shift mode, lanes' scan_clk pins 366.5 -> 497.0 ps with 8 delay buffers, core_clk pins 504.0 ps
   core_trunk: u_lane_0   core_clk   361.0 ps, slew  44.1 ps
   post_cts: axi_clk registers 448.7 -> 595.8 ps (core_clk 589.1), 7 buffers after axi_clock

The eight lanes' core_clk pins lie within 0.9 ps of each other (360.3 to
361.2 ps). `make top-clock-arrivals` on 4_cts.odb (SS alone, placement
parasitics):

=============================== ================================
Clock pins                      top-grt-20
=============================== ================================
Ungated registers, p5 to p95    572.4 to 594.9 ps
Ungated registers, latest       602.8 ps
Gated registers                 562.0 to 599.2 ps
Memories                        587.5 to 631.8 ps
=============================== ================================

The five early sinks (tx_fclk divider and output flops, 305.9 ps) are left
out above.

Timing after global routing
===========================

flow/report_timing.tcl on 5_1_grt.odb, one corner a session, placement
parasitics, clock wires on M5:

============================ ==================== ==============================================
Check                        Slack                Where
============================ ==================== ==============================================
Setup, func, SS              -37.6 ps, TNS -0.27  13 endpoints, all AXI to core paths into
                             ns                   u_registers.u_core_access.cfg_write_data
Hold, func, FF               +18.4 ps             met
Hold, shift, FF              -21.9 ps, TNS -0.41  44 endpoints: scan hops in the column FFT,
                             ns                   the core-access registers and the
                                                  accumulator RAMs' read flops
Setup, shift, SS             +905.2 ps            met
============================ ==================== ==============================================

Run top-grt-18's figures at the same stage were -68.3 ps, -91.2 ps and
-127.9 ps, read with the platform's clock wire estimate (51 ohm/um), so the
two are not read the same way. The setup misses are the AXI to core paths
that carry delay cells of the shift-mode pass after the tree; the timing ECO
stage of the top is meant to trade them against shift hold.

What was not run
================

Detailed routing, the ECO stage, the sign-off command and the project's flat
checks were not run on this top. Its stamps up to the clock tree are in the
build cache, so `make top` resumes at global routing while the lane's views
stay as they are.
