=============================================
lane-eco-16: lane rebuilt from the frozen RTL
=============================================

.. image:: figures/lane-eco-16.png

Run lane-eco-16 rebuilt the lane from commit 18cf6bd (the RTL rewritten for the
simulator's speed, run bench-15) through synthesis, routing, its timing ECO and
the routed views, with `make lane` at 8 threads, beside other jobs. The runs
lane-route-13 and lane-eco-14 were built from the RTL before that commit. The
picture shows the placement density of the lane after the ECO.

Build
=====

Synthesis gave the same cells and area as before (22,709 cells), and the
netlist differed only in source attributes. The floorplan, the cell positions
and the connections matched the earlier build up to the clock tree. Detailed
routing then took another course from the same guides (9,504 violations after
the first pass, against 9,577), so the routed lane differs in its wires and in
the ECO that follows.

================================ ===========================================
Step                             Time and result
================================ ===========================================
Synthesis to placement           21 min
Clock tree and shift pass        12 min
Global routing and shift pass    12 min, 0 overflow
Detailed routing                 107 min at 8 threads, 0 violations
Timing ECO                       2 min budget, 138 min repair and routing
Routed views, three corners      2 min
================================ ===========================================

The ECO found 1,628 hold endpoints below its margin and routed 2,859 nets
again. Its detailed routing stopped twice with DRT-1231 (no access point at
u_buffer.g_row[5].row_samples[112] SI, then at g_row[15].row_samples[208] SI);
each time the script removed the wires around the pin (174 and 160 nets) and
routed again. The router's own count ended at 747 markers, which neither the
sign-off command's routing check nor its DRC found (in lane-eco-14 the count
ended at 366 with the same outcome).

Sign-off
========

The whole run (``signoff run signoff/bf_lane.toml --record``, -j 4, 32 minutes)
reads SIGNOFF OPEN with 25 checks passed and slack open. The table compares it
with run lane-eco-14.

=========================== ============================== ===============================
Figure                      lane-eco-14                    lane-eco-16
=========================== ============================== ===============================
Setup func SS               -39.8 ps (scan_in[2] to SI)    -36.7 ps (same path)
Hold func SS / TT / FF      met / met / +12.3 ps           +61.7 / +38.4 / +12.2 ps
Output hold shift SS        -130.9 ps (103 of 106)         -130.8 ps (103 of 106)
Output hold shift TT / FF   -95.6 / -79.1 ps               -95.5 / -78.8 ps
Hold shift SS               -51.6 ps (scan_in[4] to SI)    -50.9 ps (same path)
Cell area                   5,966 um2                      5,965 um2
Power                       6.8 mW                         6.8 mW
DRC, routing check          pass, pass                     pass, pass
=========================== ============================== ===============================

The three misses are the same as in run lane-eco-14 and have the same causes.
The row_data outputs are launched from the core_clk tree and strobed, in shift
mode, against the mean arrival of all scan_clk registers, most of which sit on
the later link tree. The two scan-input paths carry delay cells inside a crossing
bound that leaves them no room. Both need a change of the clock trees or of the
shift budgets, not more cells. A top build on this lane (run top-eco-17) was
cut off in detailed routing when the build machine was replaced, and this
lane's build folder was lost with it; the next lane build starts again from
synthesis.
