=====================================================================
lane-eco-33: the lane's ECO pads the scan outputs' shift hold
=====================================================================

.. image:: figures/lane-eco-33.png

Run lane-eco-33 ran the lane's ECO again (``make lane`` at commit ec3cf93,
14 threads) on the 6_final of run lane-eco-32, which it kept: the RTL, the
constraints and the stages up to 6_final are those of lane-eco-32. The ECO
(flow/eco.tcl) now repairs the shift hold of the scan outputs too. The
picture shows the cell density of 7_eco.

Cause
=====

Run lane-eco-32 missed the output hold of scan_out[3] in shift mode by
38.7 ps at SS (-12.3 ps at FF): the scan stitch ends chain 3 on
u_capture.rise_data[3], a capture flop on the link's earliest clock branch.
The lane's shift SDC times scan_out[2..4] against the mean clock arrival, as
sign-off does, and the ECO listed the path, but it left every output port as
it was. Its functional outputs stay so (delay cells ahead of their port
buffers cost more functional setup than they have). The scan outputs have
the scan bound of constraints/bf_lane.func.sdc in the functional mode, 2.95 ns
left on scan_out[3], so they now get delay cells ahead of their port buffer.
flow/post_cts.tcl had kept that port buffer and its net from repair, as it
keeps every early clock sink's path to a port for the output link's forwarded
clock; a first try stopped on that keep (RSZ-3017). The ECO releases the two
for the insertion and keeps them again after it.

Build
=====

================================ ===========================================
Step                             Time and result
================================ ===========================================
ECO budget and repair            693 hold endpoints below the margin (693 in
                                 lane-eco-32); scan_out[3]: one HB4xp67
                                 ahead of its port buffer, hold 26.1 ps on
                                 the ECO's estimate
ECO detailed routing             16.1 min, 1,403 nets routed again; the
                                 router's own count ends at 304 (308)
Whole stage, views               32 min; bf_lane.lef is the same file as
                                 lane-eco-32's (cmp)
================================ ===========================================

Sign-off
========

``signoff run signoff/bf_lane.toml --record -j 4`` on 7_eco (32 min, beside
the top's last ECO), at commit ec3cf93, recorded in runs/signoff.csv::

   PASS  crossings    7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 99 (control): rtl/lane/bf_lane_reader.sv:172 ...
           note: survivor 108 (control): rtl/lane/bf_lane_buffer.sv:121 ...
   SIGNOFF PASS bf_lane: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

============================== ============================ ==================================
Figure                         lane-eco-32                  lane-eco-33
============================== ============================ ==================================
Setup func SS                  +74.1 ps                     +74.1 ps (u_reader.read_pointer[0]
                                                            to u_correct.shadow[26]/D)
Hold func FF                   +12.1 ps                     +11.5 ps (u_buffer.g_row[6]
                                                            .row_samples[206] to g_row[2]
                                                            .row_samples[78]/SI)
Hold shift SS / FF             +69.5 / +9.3 ps              +69.6 / +9.3 ps (FF: u_config
                                                            .g_coefficient[6].coefficient[11]
                                                            to u_correct.shadow[203]/SI)
Output hold shift SS / TT / FF -38.7 / -21.7 / -12.3 ps     +44.1 / +32.8 / +27.0 ps
                                                            (scan_out[3])
Clock slew TT                  32.6 ps                      32.6 ps
Worst slew, SS                 280.6 ps                     280.6 ps (place2581/A)
Power, workload, TT            6.77 mW                      6.77 mW
Static IR drop VDD / VSS       0.24 / 0.23%                 0.24 / 0.23%
Routing, DRC, LVS, equivalence pass                         pass
Mutants, all / control         30 of 30, 18 of 20           30 of 30, 18 of 20 (survivors
                                                            listed in tb/README.md)
Verdict                        SIGNOFF FAIL, 24 passed      SIGNOFF PASS, 26 passed
============================== ============================ ==================================

What is open
============

- The ECO router's own report ends at 304 violations, where sign-off's
  routing check and DRC pass on the same database. Not traced.
- flow/eco_procs.tcl takes the first path that find_timing_paths returns in
  worst_slack_to and hold_through, one a path group, where the worst of all
  groups is meant; the top's last ECO had the same fault in setup_through
  (commit b712aaf). Not changed here, since every ECO stage of both levels
  reads that file. Whether any choice of this run's ECO read a path other
  than the worst was not checked; the figures above are sign-off's own.
- The lane's core_clk insertion share (checks/, with the top's run).
