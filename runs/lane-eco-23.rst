==================================================================
lane-eco-23: lane with the capture path beside the link pins
==================================================================

.. image:: figures/lane-eco-23.png

Run lane-eco-23 built the lane from a clean build folder with `make lane` at
14 threads, from commit c0b462f: the capture flops, their input buffers and
the root multiplexer beside the link pins, the rx_fclk tree behind its own
buffer (run lane-cts-22), and the ECO's slew pass (flow/eco.tcl). The picture
shows the cell density of its database after the ECO (7_eco).

Run
===

================================ ============================================
Step                             Time and result
================================ ============================================
Synthesis to placement           6 min
Clock tree and shift pass        4 min; setup +5.3 ps, hold +6.1 ps (the
                                 figures of lane-cts-22 repeated)
Global routing                   2.5 min, 0 overflow
Detailed routing                 25 min at 14 threads, 17.2 GB, 0 violations
ECO                              1,525 hold endpoints below
                                 its margin, 3 slew violations found, 2,852
                                 nets routed again; its router restarted
                                 once (no access point at
                                 u_buffer.g_row[10].row_samples[51]/SE, 178
                                 nets cleared) and its log ends at 313
                                 violations after the eighth pass
Routed views and floorplan check pass
================================ ============================================

Sign-off
========

``signoff run signoff/bf_lane.toml --record -j 10`` (10.5 min) on 7_eco::

   SIGNOFF OPEN bf_lane (not signed off): 25 passed; open: electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

============================== ============================ ============================
Figure                         lane-eco-20                  lane-eco-23
============================== ============================ ============================
Setup func SS                  +9.8 ps                      +8.0 ps (u_correct.shadow)
Hold func FF                   +12.7 ps                     +11.4 ps
Hold shift SS / FF             +57.0 / +6.6 ps              +57.0 / +7.0 ps
Clock slew TT                  45.3 ps                      33.8 ps
core_clk port skew SS          not read                     10.3 ps (limit 47.1 ps)
Slew over 320 ps, SS           2 pins, 323.1 ps             2 pins, 329.5 ps (SE of
                                                            u_capture.rise_frame and
                                                            fall_frame)
Routing (signoff checker)      0                            0 rule violations, 0 shorts,
                                                            0 opens
DRC                            0                            0 beyond the stock classes
                                                            (36 of 112 windows)
Power                          6.7 mW                       6.7 mW
Cell area                      5,953 um2                    5,957 um2
============================== ============================ ============================

Every slack item of both modes at SS, TT and FF passes.

What is open
============

- Slew at the SE pins of the two frame capture flops, 329.5 ps at SS against
  Liberty's 320 ps. The flops now sit beside the rx_frame pin, at the edge of
  the strip, and the ECO's slew pass did not mend their SE net; why was not
  traced.
- The ECO router's log ends at 313 violations, while the sign-off routing
  check reads 0 rule violations and 0 shorts on the written database. The
  difference was not traced in this run. Run top-eco-21 showed that an
  incremental ECO route can stall; the top's ECO now routes every net anew
  (run top-eco-22), and the lane's does not.
- The capture skew figure needs a top built on this lane; the lane's own
  capture clock and delay-cell figures are those of run lane-cts-22.
