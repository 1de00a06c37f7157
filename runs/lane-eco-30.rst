=====================================================================
lane-eco-30: the lane on the mended RTL, no delay cells on its link
=====================================================================

.. image:: figures/lane-eco-30.png

Run lane-eco-30 built the lane of commit 3f2e0b5 with `make lane` at 14
threads, on the RTL of commit 3f267ce: the watchdog's stall limit of 102
cycles and its lock that counts only once the synchronized lock has been
seen low after a reset, and the link domain and read pointer taking
`link_reset` four cycles after `link_locked` has fallen. The constraints of
the same commits leave the D pins of scan flops out of hold checking in
shift mode and bound the lane's functional inputs there as asynchronous
inputs. The picture shows the cell density of its database after the ECO
(7_eco).

Cause
=====

In shift mode every scan flop loads SI, and its D pin captures nothing. The
kit's scan flops keep a hold arc on D that SE does not condition, and the
shift SDC timed the link inputs against scan_clk, so the flow's shift pass
put two HB4xp67 on every link input from run lane-cts-22 on, on the
capture paths whose skew is held to 40 ps a lane. With the exception in
place, every link input is a BUFx2 port buffer that drives its two capture
flops, read from 7_eco.odb.

Builds
======

The lane was built twice. The first build, on commit eedeca9, still timed
the functional inputs against scan_clk in shift mode with hold cut at the D
pins. Its whole sign-off run read 25 checks passed and failed on two::

   FAIL  constrained  18 of 19 items passed, 240 s
           fail port_hold: 47 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): cfg_addr[0], cfg_addr[1], cfg_addr[2], cfg_addr[3], cfg_valid and 42 more
   FAIL  record       16 of 18 items passed, 0 s

Commit 3f2e0b5 bounds those inputs with set_max_delay and cuts their hold,
and a partial run (constrained, sdc, exceptions, slack) on the first
build's database then passed. That change reaches the clock tree stage's
hash, so the lane was built again from the clock tree on. Both builds
inserted the same numbers of hold buffers and routed to the same counts.

================================ ===========================================
Step                             Time and result (second build)
================================ ===========================================
Synthesis to placement           about 5 min, 22,928 cells at synthesis
Clock tree and shift pass        4,138 hold buffers after the tree (9,326
                                 in run lane-cts-22), 1,568 delay cells in
                                 the shift pass (1,922), all on SI hops
Global routing and shift pass    3 min, 2 delay cells
Detailed routing                 33.6 min (29.5 min in the first build),
                                 17.1 GB, 0 violations
ECO budget and repair            2 drivers upsized for routed slew, 630
                                 hold endpoints below the margin
ECO detailed routing             about 45 min, restarted twice for
                                 DRT-1231 (no access point at
                                 u_fft.up_imag[5]/SE, then at
                                 u_fft.vp_odd_imag[15]/SI); the router's
                                 own count ends at 651 after 8 passes
Views, floorplan check           pass
================================ ===========================================

Sign-off
========

``signoff run signoff/bf_lane.toml --record -j 8`` on the second build's
7_eco (about 14 min, beside the top's synthesis and placement), at commit
3f2e0b5 with the bench of that commit::

   SIGNOFF PASS bf_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The slack items are read from its report.json. The first build's run gave
the same slack, slew, power and IR figures.

============================== ============================ ==================================
Figure                         lane-eco-24                  lane-eco-30
============================== ============================ ==================================
Setup func SS                  +6.0 ps                      +14.2 ps (scan_in[0] to
                                                            u_fft.u_delay_real[14]/SI)
Hold func FF                   +12.2 ps                     +13.6 ps (u_buffer.g_row[7]
                                                            .row_samples[1]/SI)
Hold shift SS / FF             +56.4 / +6.3 ps              +65.5 / +10.1 ps (FF at
                                                            u_config.g_coefficient[1]
                                                            .coefficient[11]/SI)
Worst slew, SS                 276.5 ps                     301.3 ps (u_capture.rise_frame/SE)
Cell area                      5,956.6 um2                  5,853.4 um2
Power, workload, TT            6.73 mW                      6.69 mW
Static IR drop VDD / VSS       0.26 / 0.21%                 0.22 / 0.23%
Routing, DRC, LVS, equivalence pass                         pass
Verdict                        SIGNOFF PASS, 26 passed      SIGNOFF PASS, 26 passed
============================== ============================ ==================================

The exceptions check notes that the hold false path on the scan flops' D
pins in shift mode (constraints/bf_lane.shift.sdc) needs the project's own
proof. checks/scan_data_pins.py gives it: with SE at 1 the next state of
every SDF cell of the kit does not depend on D (72 cells), and every timing
check that the lane's functional inputs reach is a scan flop's D pin (54
endpoints, 0 others, on this 7_eco.v). The project's lane checks on the
same database: scan shift simulation pass (5 chains, 55 s), scan enables
at 0 on 6,985 of 6,985 scan flops in functional mode, utilization 58.08%.
The mutant check passed with three survivors in control logic, one of them
new: ``bf_lane_watchdog.sv:48``, the ports' own term of link_locked stuck
at 1, which delays the fall of link_locked by one cycle after a reset or
link reset.

What is open
============

- The ECO router's own report ends at 651 violations, where the sign-off
  routing check and DRC pass on the same database, as in run lane-eco-24
  (1,310). The difference was not traced.
- The per-lane capture skew and the lane's core_clk insertion share are
  measured only at the top (checks/), which has not been routed on this
  lane (run top-grt-30).
