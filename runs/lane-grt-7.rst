==============================================
lane-grt-7: lane global routing overflow
==============================================

After the clock tree (lane-cts-5: setup +64 ps, hold +15 ps, 361 hold
buffers), global routing of the lane did not converge. The congestion report
named the gated clock nets of the elastic buffer in every overflowing cell,
for example:

::

   violation type: Horizontal congestion
     srcs: ... net:u_buffer.g_row\[3\].g_sample\[4\].slot_clock
           net:clknet_0_u_buffer.g_row\[5\].g_sample\[2\].slot_clock ...
     comment: capacity:14 usage:22 overflow:8

.. figure:: figures/lane-grt-7.png

   Global-routing congestion of run lane-grt-7. The hot spot is the centre
   of the elastic buffer.

The buffer had one clock gate per 32-bit sample slot, 128 in all. Placement
groups the buffer's flops by bit, because the read multiplexer of each bit
gathers the same bit of every row, so each slot's 32 flops spread over the
whole buffer. The tree builder moves each gate to the centroid of its flops,
which is the same point for all 128 gates, and their clock trees then cross
at the centre.

The fix is in the RTL: samples are assembled in a small register and each
row is written in one cycle through one gate per row, 16 gates in place of
128. Clock skew after this tree was 153 ps on core_clk and 214 ps on
rx_fclk, over the 100 ps budget, and is open.

Run lane-place-8 placed the lane with the row-gated buffer: 22,709 cells,
6,980 flops, a die of 134.78 x 58.32 um at 57.9% utilization and a worst
setup slack of +116.5 ps at SS (func; +2,775.8 ps in shift). Its global
routing has not been run yet.
