=================================================================
top-grt-18: top on the goal outline, read at global routing
=================================================================

.. image:: figures/top-grt-18.png

Run top-grt-18 builds the top of commit 27517d8 on the views of run
lane-eco-18 with `make top`, at 14 threads. Its lanes have the goal outline,
so the floorplan generator gave the top its goal outline too, 334.8 x
585.36 um. The M8 straps of its grid are at a 10.8 um pitch. It is the second
build with the core_clk corridor trunk, after run top-eco-17. The figures
below were read at global routing; detailed routing was still running when
this record was written. The picture shows the placement density after global
routing: the lanes along the west edge, the beam path and the lag unit in the
middle, and the SRAM columns at the east side.

Clock tree
==========

The trunk step moved the root multiplexer beside its port, carried the clock
over 296.6 um to the corridor's middle with four buffers and fed the eight
lane pins within 0.7 ps of each other::

   core_trunk: u_lane_0   core_clk   379.0 ps, slew  44.2 ps
   core_trunk: u_lane_5   core_clk   378.5 ps, slew  43.9 ps
   core_trunk: flat skew 145.6 ps, lane flops 603.7 to 633.4 ps, registers and memories 532.8 to 678.4 ps

The lanes' flops are now balanced to each other. The top's own register tree
spreads from 532.8 to 678.4 ps, which sets the estimated flat skew of
145.6 ps against 100 ps and an insertion delay of up to 678 ps against
595 ps. In the worst setup path below, the core_reset flop's clock passes 11
buffers of the register tree after the corridor feed, two of them wire
repeaters (wire4984, wire4999), and arrives 776 ps after the port at SS with
the late derate. Balancing the register tree to the lanes' 604 to 633 ps, rather
than letting it run later, is the next change to the trunk step.

Global routing
==============

Global routing ended with no overflow, 8.1% of the tracks used (M3 16.9%).
Its repair fixed 272 slew violations with 563 buffers and inserted 100 setup
and 384 hold buffers. The shift-mode pass after the tree had inserted 5,481
delay cells, and the functional hold repair after the tree 4,499 buffers.

The flow's own report after the repair has both corners loaded and reads the
forwarded clock's outputs (tx_data), whose latency mixes corners in such a
session. The slack below was read with flow/report_timing.tcl on
5_1_grt.odb, one corner a session, with placement parasitics and propagated
clocks.

================================== ==================== ==================== ====================
Figure                             top-route-15 (GDS,   top-eco-17 (global   top-grt-18 (global
                                   sign-off)            routing, flow)       routing, one corner)
================================== ==================== ==================== ====================
Setup func SS                      -214.8 ps            -111.3 ps (tx_data)  -68.3 ps
Setup TNS func SS                  -20.76 ns            not read             -0.44 ns
Hold func FF                       -2.4 ps              -71.4 ps (tx_data)   -91.2 ps
Hold shift FF                      -32.4 ps             not read             -127.9 ps
Overflow                           0                    0                    0
Flat skew, SS (flow's estimate)    446.6 ps (checks/)   81.6 ps              145.6 ps
================================== ==================== ==================== ====================

Setup misses at 22 endpoints, 10 in u_registers, 8 in the output link and 4
in the beam path. Most of the worst paths start at core_reset, whose flop sits
on that late register leaf, and end at AXI registers (-68.3 ps at
s_axi_rdata[22], through two delay cells of the shift pass after the tree) or
at the link packetizer. None of the paths in the report ends at
cfg_write_data, whose axi_clk to core_clk paths set run top-route-15's setup
through delay cells of the shift pass at global routing, which this flow no
longer runs. Functional hold at FF misses on 237 endpoints in u_registers, 166 in the
output link and on the eight lane_link_reset flops, by up to 91.2 ps; the ECO
stage repairs functional hold at FF in a session of that corner alone, which
the flow's repair at global routing, with both corners loaded, does not.

What was not run
================

Detailed routing was running when this record was written, and the ECO
stage, the sign-off command and the project's checks had not run on this top.
The IR drop of the denser M8 grid is therefore not measured.
