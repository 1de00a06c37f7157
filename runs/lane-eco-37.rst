=====================================================================
lane-eco-37: the lane built from a clean checkout, signed off
=====================================================================

.. image:: figures/lane-eco-37.png

Run lane-eco-37 built the lane from an empty build folder with
``make lane lane-routed-views`` (14 threads) at commit 62e4258, whose lane
stages and files are those of commit e7e0f7c: synthesis, floorplan,
placement, clock tree, routing, the ECO (7_eco) and the routed views, in
one make call from 05:48 to 07:32 UTC. It is the lane that this revision's
``make`` builds and that the top is laid out on. The picture shows the cell
density of 7_eco.

Build
=====

================================ ===========================================
Step                             Time and result
================================ ===========================================
Synthesis                        0.7 min, 23,186 cells (the same count as
                                 lane-eco-32)
Floorplan to clock tree          about 8 min
Global routing and shift pass    about 3 min
Detailed routing                 43.9 min, 17.4 GB peak
ECO budget and repair            delaybuf_2, _1 and _4 of core_clk removed
                                 (latest registers at 254.96, 254.93 and
                                 251.78 ps, the next at 249.60 ps with none
                                 behind it); 636 hold endpoints below the
                                 margin (633 in lane-eco-35)
ECO detailed routing             14.2 min, 1,286 nets routed again; the
                                 router's own count ends at 513 (279 in
                                 lane-eco-35)
Whole build                      1 h 44 min
================================ ===========================================

The stages up to the clock tree give the cells of lane-eco-32 (same count at
synthesis); detailed routing does not repeat from run to run (README,
Building), so the routed figures below differ from lane-eco-35's by a few
picoseconds.

Sign-off
========

``signoff run signoff/bf_lane.toml --record -j 4`` on 7_eco (28 min, beside
the top's global routing), recorded in runs/signoff.csv::

   PASS  routing      5 of 5 items passed
   PASS  slack        39 of 39 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS bf_lane: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

============================== ============================ ==================================
Figure                         lane-eco-35                  lane-eco-37
============================== ============================ ==================================
Setup func SS                  +74.4 ps                     +73.7 ps (u_reader.read_pointer[0]
                                                            to u_correct.shadow[26]/D)
Hold func FF                   +5.1 ps                      +4.8 ps (u_config.g_coefficient[1]
                                                            .coefficient[23] to
                                                            u_correct.shadow[23]/D)
Hold shift SS / FF             +70.6 / +9.9 ps              +70.0 / +9.8 ps (FF: u_output
                                                            .g_even[6].bin_word[9] to
                                                            u_fft.up_imag[12]/SI)
Output hold shift SS / FF      +44.3 / +27.1 ps             +44.4 / +26.9 ps (scan_out[3])
Removal shift FF               +48.7 ps                     +49.1 ps
Clock slew TT                  32.6 ps                      32.9 ps
Worst slew, SS                 280.7 ps                     288.6 ps (place2612/A)
Power, workload, TT            6.74 mW                      6.74 mW
Static IR drop VDD / VSS       0.24 / 0.23%                 0.24 / 0.23%
Routing, DRC, LVS, equivalence pass                         pass
Verdict                        SIGNOFF PASS, 26 passed      SIGNOFF PASS, 26 passed
============================== ============================ ==================================

Project checks and scan simulations on this lane alone (checks/run_checks.py
--only lane_utilization,scan_data_pins; tests/scan/scan_shift.py and
checks/scan_select.py at level bf_lane, as make scan-sim and scan-select run
them)::

   PASS lane_utilization: 58.40 %, target 58 % +-3 points
   PASS scan_data_pins: 0 of 72 scan cells load D with SE at 1; 0 endpoints of the lane's functional inputs other than scan flop D pins
   scan_shift: bf_lane, 5 chains, 1671 shift cycles, total 54 s: PASS
   PASS scan_select: bf_lane SE at 0 on 6986 of 6986 scan flops, and the four port items

A first run of the same configuration without --record (out of the
project's build folder) read the same figures and SIGNOFF PASS, 27 passed
(its record item compares the figures with runs/signoff.csv, which then held
lane-eco-35's, and passed).

What is open
============

- The project's checks that read the lane in the flat design (core_clk
  insertion share, flat timing, capture skew) ran on this lane with the
  top's 14_eco of run top-build-37 (runs/top-build-37.rst): the insertion
  share reads 247.72 ps against 250 ps, flat hold at FF +4.82 ps inside the
  lanes, capture skew 11.07 ps at most.
- The functional hold at FF into u_correct.shadow, +4.8 ps, is the lane's
  worst, as in lane-eco-35 (the coefficient[1] gate's registers are the
  lane's earliest).
- The ECO router's own report ends at 513 violations, where sign-off's
  routing check and DRC pass on the same database. Not traced.
