==================================================================
top-cts-19: registers' H-tree, clock tree stage on run top-grt-18
==================================================================

.. image:: figures/top-cts-19.png

Run top-cts-19 rebuilt the top's clock tree stage (ORFS `do-cts`, then
flow/shift_hold.tcl) of commit 718f784 on the placed database of run
top-grt-18 (3_place.odb, built on the views of run lane-eco-18), in a copy of
that build, at 4 threads. It is the first build of flow/register_tree.tcl.
The picture shows the placement density of its 4_cts.odb; the tree itself is
described by the figures below.

Before it, the routing of run top-grt-18's database was started again at the
start of this session (top-route-19, `make top` resumed at global routing)
and stopped in its first detailed-routing iterations, so that the lane of run
lane-eco-20 could have the machine. It has no figures.

Cause
=====

In run top-grt-18 the top's registers spread from 532.8 to 678.4 ps at SS
(flow's estimate after the tree), which set the flat skew estimate at
145.6 ps. flow/clock_arrivals.tcl on its 4_cts.odb (below) shows where: the
registers near the north end of the corridor, the core reset synchronizer
and the AXI core-access block among them, arrive up to 693 ps, against 541 to
594 ps for the 5th to 95th percentile. They hang on leaves of the builder's
tree that run 200 to 300 um from their branch point, with up to seven wire
repeaters in series. The builder splits the registers into regions of equal
count, and the registers are dense in the middle of the top and sparse along
the corridor. The clock path of the core_reset flop in run top-grt-18::

   clkbuf_5_21_0_core_clock_regs  BUFx8   at 280.3 371.8
   wire4998                       BUFx16f at 280.7 383.7
   wire4989                       BUFx16f at 243.4 442.0
   wire4988                       BUFx16f at 220.3 501.9
   wire5003                       BUFx6f  at 192.2 543.5
   clkbuf_leaf_98_core_clock_regs BUFx12  at 165.9 580.8   (3 flops at 165, 581)

Changes
=======

- flow/register_tree.tcl (from top_pre_cts.tcl): an H-tree of equal arms
  over the registers' bounding box, halved along its longer side until a
  region is at most 45 um (6 levels, 36 taps over 34.6 x 29.6 um regions,
  86 buffers), clock gates three levels above the taps, and the builder given
  the taps, the gated nets and the AXI clock alone (-clk_nets).
- The AXI clock's multiplexer drives a root buffer of its own. In a first
  build without it, the builder cloned the multiplexer for 163 of its 179
  registers and built no tree on the clone's net (-clk_nets names only the
  original), and those registers arrived about 330 ps after the core
  registers. check_clock_nets_built stops the flow on any net that still
  clocks more registers than a cluster holds.
- flow/core_trunk.tcl removes the builder's wire repeaters from the root
  multiplexer's net. In a first build they stayed, and the register feed
  ran from the corridor's middle back north and down again through seven of
  them (registers at 785 to 862 ps).
- The trunk step balances until the estimated flat skew is 60 ps (was
  90 ps), and leaves fixed cells in place.
- Clock nets are routed from M5 (flow/top_pre_global_route.tcl), the layer
  that the trees are balanced on; not yet exercised by this run, which stops
  after the tree.

Figures
=======

Flow's log (CTS stage, both corners loaded, placement parasitics)::

   register_tree: 4898 registers and 21 clock gates on 36 taps of 34.6 x 29.6 um, 6 levels, 86 buffers
   register_tree: tap medians 537.0 to 610.1 ps before, 604.1 to 622.6 ps after 87 delay buffers
   core_trunk: 7 wire repeaters removed from core_clock
   core_trunk: flat skew 78.8 ps, lane flops 585.5 to 615.2 ps, registers and memories 552.2 to 631.0 ps
   post_cts: axi_clk registers 447.1 -> 593.7 ps (core_clk 586.4), 7 buffers after axi_clock

`make top-clock-arrivals` (flow/clock_arrivals.tcl and .py, SS alone,
placement parasitics, clock wires on M5), on the 4_cts.odb of each run. The
five early sinks (tx_fclk divider and output flops, 306 to 309 ps) are among
the ungated registers:

=============================== ================================ ================================
Clock pins                      top-grt-18 (builder's tree)      top-cts-19 (H-tree)
=============================== ================================ ================================
Ungated registers, p5 to p95    541.2 to 594.2 ps                570.8 to 594.7 ps
Ungated registers, latest       692.7 ps                         602.2 ps
Gated registers                 549.4 to 584.8 ps                560.9 to 596.2 ps
Memories                        541.4 to 642.2 ps                577.1 to 631.0 ps
Lane flops (flow's estimate)    603.7 to 633.4 ps                585.5 to 615.2 ps
Flat skew (flow's estimate)     145.6 ps                         78.8 ps
Hold buffers after the tree     4,499                            4,640
Delay cells of the shift pass   5,481                            5,532
Post-tree slack (flow, both     setup -112.6 ps, hold -78.5 ps,  setup -108.9 ps, hold -74.9 ps,
corners loaded)                 TNS -2.78 ns                     TNS -1.46 ns
=============================== ================================ ================================

Ungated registers by tile of 40 x 60 um (count: earliest to latest, ps),
top-grt-18 then top-cts-19::

   y \ x     160          200          240          280
     540     2:693-693
     480    63:635-691
     420    27:624-686
     360    87:578-641                            498:544-625
     300   270:561-649  296:558-612               416:533-561
     240   576:559-592  702:561-590  149:534-586   96:533-566
     180   345:551-580  240:560-596               523:538-573

     540     2:593-593
     480    63:579-593
     420    27:581-588
     360    87:582-594                            498:584-602
     300   270:571-587  296:571-596               416:543-586
     240   576:570-592  702:570-590  149:565-582   96:567-573
     180   345:587-596  240:580-591               523:570-592

flow/report_timing.tcl on each 4_cts.odb (one corner a session, clock wires
on M5): functional hold at FF +14.3 ps (top-grt-18) and +14.6 ps
(top-cts-19), shift hold at FF +16.1 and +14.5 ps. Functional setup at SS is
-340.2 ps (TNS -12.3 ns) and -319.9 ps (TNS -24.9 ns). The worst paths run
from AXI registers to core registers through two or three HB4xp67 delay cells
of the shift-mode pass after the tree (about 110 to 130 ps each), which that
pass inserts without sight of functional setup; the flow's own figure before
that pass is the -108.9 ps above. The same paths set run top-route-15's
routed setup, and the top's timing ECO stage is meant to trade them back.

Reading
=======

The H-tree removes the late leaves along the corridor: the latest ungated
register moved from 692.7 to 602.2 ps, and the window of all registers and
memories from about 533 to 693 ps to 543 to 631 ps. Insertion delay stays
over the 595 ps limit, at the memories (631 ps) and at the lanes' latest
flops (615 ps, 225 to 255 ps inside the lane behind a 361 ps trunk). The
flow's estimates in this record use clock wires on M5; the router is now
told to use M5 and above for clock nets, which run top-route-15 did not, so
the routed figures are still to be seen.

An earlier reading of the same databases with flow/clock_arrivals.tcl read
the layer resistances from the technology LEF instead of the platform's,
which put every arrival at about half; the tool now sources the platform's
values first, as the flow does. flow/report_timing.tcl took the platform's
51 ohm/um for clock wires until this commit; the slack of run top-grt-18's
record was read that way and is not comparable with the figures above.

Scan clock trunk
================

A second build of the same stage, with the lanes' scan clock trunk of the
next commit (flow/core_trunk.tcl), read in its log::

   core_trunk: input924 moved from the scan_clk port to scan_carry_2
   core_trunk: 3 buffers removed between the scan carry and the root multiplexers
   core_trunk: shift mode, lanes' scan_clk pins 366.4 -> 496.9 ps with 8 delay buffers, core_clk pins 504.2 ps

The lanes' scan_clk pins had hung on one net of a BUFx24 beside the root
multiplexers, 157 um from the scan_clk port at the north-west corner, and
the routed top of run top-route-15 missed flat shift hold by 314.6 ps at the
lanes' link reset synchronizers. The trunk brings them to within 7.3 ps of
the core_clk pins in shift mode, at the cost of eight delay buffers. The
port's other load, the buffer towards the root multiplexers, now hangs on
the carry, and three buffers on that way were removed, which brought the
core_clk pins in shift mode from 612.1 ps (first probe of the trunk) to
504.2 ps. Functional figures did not move: 4,642 hold buffers after the tree,
setup -109.0 ps, hold -75.0 ps, TNS -1.45 ns (flow), 5,509 delay cells in the
shift pass, and flow/report_timing.tcl read -319.9 ps at SS, +14.6 ps at FF
and +14.5 ps in shift mode at FF.

The scan_clk port itself stays at the north-west corner, 162 um from the
core_clk port; the floorplan generator, which places it, is shared with the
lane, whose build it would restart.

What was not run
================

Global and detailed routing, the ECO stage and the sign-off command were not
run on this tree. The top of run top-grt-20 is the first to carry it to
global routing, on the lane of run lane-eco-20.
