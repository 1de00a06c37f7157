=====================================================================
top-grt-30: top on the mended RTL, global routing, stopped
=====================================================================

.. image:: figures/top-grt-30.png

Run top-grt-30 built the top of commit eedeca9 (the RTL and constraints of
commit 3f267ce) with `make top-final` at 14 threads, from synthesis on, on
the views of the first build of run lane-eco-30. It was stopped at the
start of detailed routing, for two reasons: the lane was being built again
for the shift-mode port bounds of commit 3f2e0b5, which change the stage
hashes of both levels, so this top could not become the layout of record,
and its detailed routing (about 26 GB) would have run beside the lane's
(17 GB) on 47 GB. The picture shows the placement density after global
routing (5_1_grt.odb).

Build
=====

================================ ===========================================
Step                             Time and result
================================ ===========================================
Synthesis                        1.2 min (with the lane's views, 3 min),
                                 30,185 cells, 76,103 um2 with the lanes
                                 and SRAMs
Floorplan and placement          18.6 min (global placement 15.7 min)
Clock tree and shift pass        8.9 min; 5,097 hold buffers after the
                                 tree, 4,176 delay cells in the shift pass
Global routing and repair        29 min, 0 overflow (9.23% of the tracks,
                                 M3 18.4%, M5 16.8%); repair_design inserted
                                 706 buffers, repair_timing 16 buffers and
                                 786 hold buffers
================================ ===========================================

From the flow's log (CTS stage, clock wires estimated on M5)::

   register_tree: 4912 registers and 21 clock gates on 37 taps of 38.1 x 30.8 um, 6 levels, 87 buffers
   register_tree: tap medians 552.9 to 620.1 ps before, 614.5 to 630.2 ps after 85 delay buffers
   core_trunk: shift mode, lanes' scan_clk pins 365.5 -> 481.7 ps with 7 delay buffers, core_clk pins 488.9 ps
   core_trunk: u_lane_0   core_clk   346.0 ps, slew  44.4 ps
   core_trunk: flat skew 44.8 ps, lane flops 570.9 to 600.6 ps, registers and memories 574.3 to 615.7 ps

Timing after global routing
===========================

flow/report_timing.tcl read 5_1_grt.odb with one corner a session, the
committed SDC of each mode, the tree propagated (REPORT_TREE_BUILT=1) and
placement parasitics. The figures of run top-grt-20 are the same report on
the RTL and constraints before commit 3f267ce.

=========================== ================== ===================
Check                       top-grt-30         top-grt-20
=========================== ================== ===================
Setup, func, SS             -130.9 ps          -37.6 ps
Setup TNS, func, SS         -597.6 ps          -270 ps
Hold, func, FF              +7.7 ps            +18.4 ps
Hold, shift, FF             -12.5 ps           -21.9 ps
=========================== ================== ===================

The worst setup paths run from the lag accumulators' capture_select flops to
g_slice[5].slice_value (-130.9 and -124.5 ps), and the path to
slice_value[17] holds ten hold buffers after its OR5 (two HB4xp67 and eight
BUFx2, about 450 ps at SS), which the functional hold repairs of the tree and
global routing stages put on the D pin that this path shares with a short
one. On the same database at FF, with the tree propagated, the shortest
path into that pin (from g_ram[5].u_ram.read_data[177] through the same ten
buffers) holds with +171.5 ps to spare, so the repairs of the tree or global
routing stage saw a hold violation there that this report does not show.
Which session timed it so, and why, was not traced. The worst shift hold path
is a scan hop (u_lag.update_select[2] to u_accumulators.base[16]/SI), which
the kind of path that the top's ECO stage repairs. The shift report read the exception of commit 3f267ce
on the scan flops' D pins, and its two worst paths end on SI pins.

Not done
========

The top was not routed in detail, so neither its ECO stages nor sign-off
ran on the mended RTL. The next top is built with `make top` on the lane of
run lane-eco-30 as it stands.
