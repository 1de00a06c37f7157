====================================================
top-place-6 to top-place-8: top setup at placement
====================================================

Run top-place-6 placed the top with the row-gated lanes as macros. Timing-driven
global placement aborted twice inside the timer while rebuffering (signal 6
in ``sta::RequiredCmp::requiredsSave`` from ``rsz::Rebuffer::fullyRebuffer``),
so these runs use wirelength-driven placement (flow/pre_global_place.tcl).
flow/report_timing.tcl reads the committed SDC one corner a session, gives
each lane's ``core_clk`` pin minus the lane's own insertion delay (165 to 218
ps at SS) and gives ``tx_fclk`` the source latency of its port driver, since
the top's tree will be balanced against the lanes' internal flops.

Run top-place-6 (func, SS, setup):

::

   worst slack max -292.8
   u_link_out   -292.8  u_divider.second -> u_serializer.tx_data[3]/D
   u_beam_path  -184.8  u_divider.second -> u_drain_queue.pop_count[6]
   u_registers  -245.3  u_axi_slave.core_word[4] -> u_core_access.core_read_data[6]
   u_lane_7      -71.1  u_release.released -> u_lane_7/row_release

The divider's state flop had been locked beside the east pins with the
output flops, so its fanout into the drain queue and the serializer crossed
about 100 um. One release flop drove all eight lanes over 400 um, and the
lane read multiplexer ran from the AXI word register through every lane's
``cfg_rdata``. The RTL now adds plain output flops for ``tx_fclk`` and
``tx_data`` (only those are locked at the pins, and the latency grows by one
cycle), one ``row_release`` flop per lane, and a register on the selected
lane's read data (run top-place-7):

::

   worst slack max -169.1
   u_registers  -169.1  u_axi_slave.core_word[5] -> u_core_access.lane_read_data[11]
   u_lane_7      -97.9  u_core_access.cfg_write -> u_lane_7/cfg_write
   u_link_out    -53.1  u_drain_queue.pop_count[0] -> u_written.written[18]

The lane number still passed from the AXI word register through the
multiplexer's decode, the shared lane bus drove all lanes from one flop, and
the written-flag set came combinationally through the drain handshake. The
lane select is now registered one-hot when the access starts, the bus has
one copy per lane, and the written flags take their set one cycle later
(run top-place-8).

Run top-place-8 rebuilt both levels from the committed files through the
Makefile's stages and met the placement target:

::

   report: func corner slow
   worst slack max -17.1
   tns max -17.1
   u_lane_7   -17.1   1   lane_core_rst_n[0] -> u_lane_7/core_rst_n

The one failing endpoint is the registered core reset of lane 7. Synthesis
merged the eight reset copies into one flop, which now drives all lanes.

============== ========= ========== ==============================
Run            WNS (ps)  TNS (ps)   Worst unit
============== ========= ========== ==============================
top-place-6    -292.8    -17,258    u_link_out
top-place-7    -169.1    -6,001     u_registers
top-place-8    -17.1     -17.1      u_lane_7 (reset copy)
============== ========= ========== ==============================

The shift mode met setup with +884.2 ps in top-place-7 and +887.4 ps in
top-place-8. The top has 30,027 cells at synthesis in top-place-8, against
the plan's 18,000. Hold at FF before
the tree (func -102.3 ps, shift -144.3 ps) is not meaningful with ideal
clocks and no hold repair, and is not judged at placement.
