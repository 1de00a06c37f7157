=====================================================================
top-build-37: the top of this revision's flow from a clean checkout
=====================================================================

Run top-build-37 builds the top with this revision's Makefile (commit
e7e0f7c, 14 threads) from an empty build folder, on the lane of run
lane-eco-37, one make call a stage (``make top-final``, ``top-eco``,
``top-eco-repair``, ``top-eco-finish``, ``top-eco-finish2``, then
``make signoff``). Every top stage reads that lane's routed views.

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
Detailed routing                 started 08:32 UTC
================================ ===========================================

What is open
============

The build had not reached its last ECO (14_eco) when this record was
written, so the top of this revision has no sign-off run and no project
checks.
