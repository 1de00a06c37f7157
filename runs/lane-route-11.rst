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
