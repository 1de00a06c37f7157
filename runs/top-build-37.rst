=====================================================================
top-build-37: the top of this revision's flow from a clean checkout
=====================================================================

.. image:: figures/top-build-37.png

Run top-build-37 builds the top with this revision's Makefile (commit
e7e0f7c, 14 threads) from an empty build folder, on the lane of run
lane-eco-37, one make call a stage (``make top-final``, ``top-eco``,
``top-eco-repair``, ``top-eco-finish``, ``top-eco-finish2``, then
``make signoff``). Every top stage reads that lane's routed views. The run
had not ended when this record was written; the stages that it finished
are below. The picture shows the cell density of 12_eco.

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
Detailed routing                 32.9 min, 0 violations, 26.7 GB peak
make top-final, whole            07:32 to 09:13 UTC
ECO (make top-eco), 7_eco        09:13 to 10:07; 6_final read setup -55.4
                                 ps at SS (TNS -467.0 ps) and 135 slew
                                 pins; after the design, hold and shift
                                 steps the estimate read setup +30.1 ps,
                                 hold at FF +5.2 ps, shift hold -5.1 ps
                                 (one endpoint); 85 functional and 1,138
                                 shift hold endpoints repaired; routing
                                 34.8 min, 0 violations
Repair (make top-eco-repair)     from 10:07; on 7_eco's extracted wires:
                                 setup -32.9 ps at SS (TNS -84.2 ps), hold
                                 -18.6 ps at FF (35 endpoints), shift hold
                                 -26.8 ps (66 endpoints), 42 slew pins;
                                 after slew and setup repair +11.0 ps; 342
                                 hold paths listed, 306 delay cells, 0
                                 endpoints left below the setup margin;
                                 the changed nets routed among the kept
                                 wires in 41.5 min, 0 violations; 12_eco
                                 written at 11:03 (its timing not read)
Last ECO (make top-eco-finish)   started 11:03; not ended when this record
                                 was written
================================ ===========================================

The repair's insert step (flow/top_eco_fix.tcl) ran through: its lists held
no load pin on a kept net in this build, so its skip of such pins was not
exercised by the flow here. A probe outside the flow loaded this build's
7_eco.odb in OpenROAD, took the proc kept_load from flow/top_eco_fix.tcl and
applied it to the inputs of the early flops' split buffers (early_split_*,
whose nets flow/post_cts.tcl keeps dont_touch) and to the first load beyond
each::

   probe: early_split_46684/A net _06669_ dont_touch 1 kept_load 1
   probe: beyond hold14398/A kept_load 0
   probe: 5 split buffer inputs kept, 0 free

What is open
============

The build had reached 12_eco, not its last ECO (14_eco), when this record
was written, so the top of this revision has no sign-off run and no project
checks (signoff/pending, top_layout).
