=================================================
lane-grt-10, lane-grt-11: lane routing congestion
=================================================

Global routing of the lane after run lane-cts-10 did not converge. After 30
extra iterations, the router dropped the non-default rules of the clock nets
and began again:

::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   ...
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_buffer.g_row\[5\].row_clock

The congestion reports were binned by position. At iteration 5 the overflow
summed to 12,438 tracks (7,725 horizontal), 90% of it in x from 15 to 60 um
and y from 20 to 60 um. The cells in that box were counted from the database:
3,741 hold buffers, 2,466 elastic-buffer flops and 1,603 other gates, with
1,674 um2 of cells in 1,800 um2 (93%). Placement had packed the buffer at
its target density of 0.66, in a core sized for 58% with the delay cells, and
the delay cells of the scan hops then went in beside their flops.

A second attempt (run lane-grt-10b) kept the placement and lowered the
router's reserve from 25% to 20% on M2 and 12% on M3 to M5
(flow/pre_global_route.tcl). It still overflowed after 23 iterations and was
stopped. The reserve stays lowered.

Run lane-grt-11 placed the lane again at a density of 0.52, near the lane's
mean before the delay cells, so that they find room beside their flops. Clock
tree and repair then inserted 9,353 and 2,100 hold cells, and global routing
converged after one extra iteration:

::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              219221        109189           49.81%             0 /  0 /  0
   M3              363671        119374           32.82%             0 /  0 /  0
   M4              269479         60648           22.51%             0 /  0 /  0
   M5              256932         10576            4.12%             0 /  0 /  0
   Total          1109303        299787           27.02%             0 /  0 /  0

=============================== ================ ================
Figure                          lane-grt-10      lane-grt-11
=============================== ================ ================
Placement density               0.66             0.52
Router reserve M2 / M3 to M5    25% / 25%        20% / 12%
Densest box after repair        93%              not measured
Overflow after 30 iterations    over 2,000       0 (1 iteration)
=============================== ================ ================
