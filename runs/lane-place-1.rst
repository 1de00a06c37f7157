=============================================
lane-place-1: lane setup at global placement
=============================================

Run lane-place-1 took the first complete lane RTL through synthesis,
floorplan, scan-flop swap and global placement. OpenSTA on the placed
database at SS reported 96 failing endpoints, all in the arithmetic:

::

   wns -100.3 ps, tns -4424 ps, violating endpoints: 96
   u_correct -> u_correct     52 endpoints  worst -100.3
   u_buffer  -> u_correct     17 endpoints  worst  -98.9
   u_fft     -> u_fft         23 endpoints  worst  -59.5
   u_fft     -> u_output       4 endpoints  worst  -10.7

The worst path runs from a coefficient flop through buffering of its fanout
and 30 levels of XNOR and majority cells into one bit of the correction
product: the 16 by 16 multiply and its final add shared one cycle. The FFT
twiddle products had the same shape at 19 to 22 bits.

The correction and twiddle multipliers were rewritten as Booth partial
products and a 4:2 carry-save reduction, registered, followed by the final
add in the next stage (bf_lane_correct.sv, bf_lane_multiply.sv,
bf_lane_compress.sv, bf_lane_rotate.sv). The lane's release-to-first-bin
latency became 17 cycles.

============== ========= ========== ==================
Run            WNS (ps)  TNS (ps)   Failing endpoints
============== ========= ========== ==================
lane-place-1   -100.3    -4,424     96
lane-place-3   +128.1    0          0
============== ========= ========== ==================

.. figure:: figures/lane-place-3.png

   Run lane-place-3, cells coloured by unit.

Not checked in these runs: hold (clocks are ideal before the tree), routing
and the shift mode.
