==============================================================
top-eco-17: corridor trunk built, cut off in detailed routing
==============================================================

Run top-eco-17 built the top of commit 5212ec1 on the views of run lane-eco-16
with `make top`, at 14 threads. It was the first run with the core_clk
corridor trunk (flow/core_trunk.tcl), the CTS buffer list and clustering of
flow/bf_top/config.mk, no shift-mode pass at global routing, and the timing
ECO stage. It was cut off in detailed routing when the build machine was
replaced, and its build folder and logs were lost with it. The figures below
were read from the flow's logs while it ran. It has no picture and no
sign-off run.

Clock tree
==========

The trunk step moved the root multiplexer of core_clk (_48009_) beside its
port and removed two port buffers ahead of it. It drove the corridor with three
carry buffers over 279 um, moved the drivers of 18 long nets, and put the 33
memory clock pins on leaves of their own. It inserted no delay buffers.

=============================================== =================== ================
Figure after the tree (SS, flow's estimate)     top-route-15        top-eco-17
=============================================== =================== ================
Flat core_clk skew                              446.6 ps (checks/)  81.6 ps
Lane flops, from the top's core_clk port        not read            556 to 586 ps
Top registers and memories                      not read            504 to 559 ps
Functional hold buffers after the tree          96                  4,300
Delay cells after the tree, shift pass included not read            9,890
=============================================== =================== ================

The top's registers now arrive 30 to 80 ps ahead of the lanes' flops, so the
paths from the top into the lanes took 4,300 functional hold buffers after the
tree, against 96 in run top-route-15. Of the 9,890 delay cells in 4_cts.odb,
5,514 came from the shift-mode pass after the tree, most of them in the output
link (u_link_out) and the beam path (u_beam_path).

Global routing
==============

Global routing ended with no overflow, and its repair added 634 buffers. The
flow's own report, with both corners loaded, gave setup -111.3 ps at tx_data[1]
and hold -71.4 ps at tx_data[3]. Both are on the forwarded tx_fclk, whose
latency mixes corners in such a session (runs/top-route-14.rst), so neither is
a sign-off figure. Detailed routing had started when the run was cut off.

What was not run
================

Detailed routing, the ECO stage, the sign-off command and the project's checks
did not run on this top. The trunk's flat skew above is the flow's estimate
after the tree, not a routed figure.
