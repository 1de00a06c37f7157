=========================================
lane-route-13: lane rebuilt to GDS
=========================================

.. image:: figures/lane-route-13.png

Run lane-route-13 rebuilt the lane from the committed files, from synthesis to
GDS, with ``make lane-views lane-final lane-check`` at 8 threads. It differs
from run lane-route-11 in three ways: a port buffer at every scan input
(flow/scan_stitch.tcl), the platform's wire RC in the shift-mode hold pass after
the tree, and a second shift-mode hold pass after global routing
(flow/shift_hold.tcl). The picture shows the placement density of the routed
lane, with the elastic buffer's rows dense on the west side.

The hold passes in shift mode read:

::

   4_2_shift_hold   worst slack min -320.46   [INFO RSZ-0032] Inserted 1895 hold buffers.   worst slack min 15.01
   5_1_shift_hold   worst slack min -20.41    [INFO RSZ-0032] Inserted 15 hold buffers.     worst slack min 15.46

Global routing had no overflow (M2 47.7% used). The router's violation counts
by iteration were:

::

   [INFO DRT-0199]   Number of violations = 9577.
   [INFO DRT-0199]   Number of violations = 1464.
   [INFO DRT-0199]   Number of violations = 939.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 10:50:59, elapsed time = 01:38:16, memory = 11206.02 (MB), peak = 13565.40 (MB)

Sign-off
========

The whole ``signoff run signoff/bf_lane.toml --record`` on this layout gave:

::

   SIGNOFF OPEN bf_lane (not signed off): 25 passed; open: slack; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   fail setup/func/SS: -0.028061 ns (at least 0), cfg_wdata[23] to u_config.write_data_q[23]$_DFF_P_/D; 11 of 13989 endpoints miss, by 0.136 ns in all
   fail output_hold/shift/SS: -0.13111 ns (at least 0), u_output.row_data[53]$_DFF_P_/QN to row_data[53]; 103 of 106 endpoints miss, by 9.495 ns in all
   fail hold/shift/SS: -0.086664 ns (at least 0), scan_in[4] to u_buffer.assembly[213]$_DFF_P_/SI; 123 of 13989 endpoints miss, by 0.2944 ns in all
   pass removal/shift/FF 0.036431 ns (at least 0), link_reset_request_n$_DFF_P_/QN to u_link_reset_sync.first_stage$_DFF_PN0_/RESETN
   pass port_skew/shift/SS/scan_clk 0.16525 ns (at most 0.5), u_output.row_data[3]$_DFF_P_/CLK at 0.221, mean 0.3862

The scan input buffers closed the electrical check, and the removal miss at
the link reset synchronizer is gone (+36.4 ps at FF). The shift-mode misses
remain, and functional setup fell from +1.0 ps to -28.1 ps. Functional hold is
+34.3, +22.7 and +11.2 ps at SS, TT and FF, static IR drop 0.25% on VDD and
0.20% on VSS, and the DRC deck found no violation beyond the 12,278 markers of
rules that stock blocks break too.

Diagnosis
=========

Both shift passes reported their misses repaired, yet sign-off still finds
-131.1 ps of output hold at row_data. The two sessions time the ports against
different registers. A probe session on the lane's global-route database,
with the shift SDC read before and after the parasitics, chose
``u_correct.imag_terms[129]`` and ``u_correct.imag_terms[71]``, both on the
``core_clk`` tree, as the register nearest the mean (required time 286 ps at
SS for row_data[53]). Sign-off chose ``u_buffer.g_row[5].row_samples[95]`` on
the link tree, reached through the scan clock multiplexer, with a required
time of 476 ps. The passes therefore repaired against a mean about 190 ps too
early. Why the flow's session leaves the link-tree registers out of the mean
has not been found.

The functional setup miss is on the inputs: cfg_wdata[23] reaches its flop
through two HB4xp67 delay cells and a buffer from hold repair (0.30 ns in all
at SS) and misses by 28.1 ps, on 11 endpoints. Which of the hold passes added
them was not traced.

============================== ================ ================
Figure                         lane-route-11    lane-route-13
============================== ================ ================
Setup, func, SS                +1.0 ps          -28.1 ps
Output hold, shift, SS         -161.8 ps        -131.1 ps
Hold, shift, SS                -95.4 ps         -86.7 ps
Ports without a buffer         3                0
Detailed-route violations      0                0
Cell area                      5,844.0 um2      5,832.2 um2
Power (workload)               6.8 mW           6.7 mW
Utilization (sign-off's count) 67.5%            67.4%
============================== ================ ================

Next, the shift passes must time the ports against the register that
sign-off chooses, and the repair of inputs must leave setup margin. Neither is
done in this run.
