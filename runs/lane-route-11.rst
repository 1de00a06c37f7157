=======================================
lane-route-11: lane routed to GDS
=======================================

Run lane-route-11 continued run lane-grt-11 through detailed routing, fill,
the final report and GDS. The router's violation counts by iteration were:

::

   [INFO DRT-0199]   Number of violations = 9653.
   [INFO DRT-0199]   Number of violations = 1472.
   [INFO DRT-0199]   Number of violations = 874.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 12:00:12, elapsed time = 01:53:04, memory = 12561.85 (MB), peak = 14516.76 (MB)

The 14 that stayed for three iterations were small spacing and end-of-line
faults at the elastic buffer (x 33 to 34 um, y 30 um) and beside it. Each of
those iterations took about five minutes on one thread, so the lane now stops
after 8 iterations and the top after 12, and what is left goes to an ECO.
A second detailed route from the same global route, limited to 5 iterations,
was started as a fallback and stopped once this run reached 0.

The final lane holds 35,859 cells with 5,844 um2 of cell area, 67.2% of its
core (checks/lane_utilization.py). The planned 58% allowed one delay cell per
scan flop (712 um2), and the hold repair in both modes took 11,453 cells, the
clock tree with its balancing loads and the other repairs the rest. The die
outline that gives 58% with this cell area is in doc/plan.rst (floorplan).

============================== ==================
Figure                         lane-route-11
============================== ==================
Detailed-route violations      0
Cells                          35,859
Cell area                      5,844.0 um2
Utilization                    67.2% (target 58%)
Die                            145.584 x 62.64 um
============================== ==================

Timing and the other sign-off figures of this layout are in the record of the
sign-off run.

This layout's clock tree stage ran before flow/post_cts.tcl gained its steps
that balance clock-gate branches and keep output port paths from repair. On
this lane those steps add one buffer ahead of each of the 17 ``rx_fclk``
gates and touch nothing else, so a rebuild from the committed scripts redoes
the lane from its clock tree on, with that small difference.

Sign-off
========

The whole ``signoff run signoff/bf_lane.toml --record`` on this layout gave:

::

   SIGNOFF OPEN bf_lane (not signed off): 24 passed; open: slack, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   fail output_hold/shift/SS: -0.16179 ns (at least 0), u_output.row_data[31]$_DFF_P_/QN to row_data[21]; 103 of 106 endpoints miss
   fail hold/shift/SS: -0.09538 ns (at least 0), scan_in[4] to u_buffer.assembly[213]$_DFF_P_/SI; 121 of 13989 endpoints miss
   fail removal/shift/FF: -0.041952 ns (at least 0), link_reset_request_n$_DFF_P_/QN to u_link_reset_sync.first_stage$_DFF_PN0_/RESETN
   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[2], scan_in[3], scan_in[4]

A first whole run, before the configuration was corrected, had also failed
the crossings check (the buffer rows' names had changed with the row rework,
and the ends of the ``rx_fclk`` scan chains at ``scan_out`` were not listed)
and the port-skew part of the clocks check (the ten capture flops sit 198 ps
ahead of the tree's mean by design); both pass once the crossings are named
and the capture flops are listed as registers clocked apart.

========================================== ==============
Figure (signoff report)                    lane-route-11
========================================== ==============
Setup, func, SS / TT / FF                  +1.0 / +112.8 / +162.0 ps
Hold, func, SS / TT / FF                   +34.2 / +22.1 / +11.8 ps
Hold, shift, SS / TT / FF                  -161.8 / -123.1 / -103.3 ps
Clock skew, clock latency                  329 ps, 405 ps
IR drop                                    0.22% (1.5 mV)
Power (workload)                           6.8 mW
DRC violations                             0
Utilization (signoff's count)              67.5%
========================================== ==============

The shift-mode misses are all at ports or at the reset synchronizer, in the
mode whose repair ran on placement parasitics. The fix is a hold ECO in shift
mode on the routed lane, with a buffer on each of the three scan inputs; it
has not been run.
