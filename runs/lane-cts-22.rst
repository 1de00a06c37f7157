=====================================================================
lane-cts-22: link capture path beside the link pins, at the clock tree
=====================================================================

Run lane-cts-22 rebuilt the lane's clock tree (`make lane-cts` at 14 threads)
from the placement of run lane-eco-20, in a build folder of its own, with the
capture-path changes of commits dbe7dce and 46f882a. Its global routing was
run too; its detailed routing was stopped after 27 minutes to give the memory
to the top's ECO routing (runs/top-eco-22.rst), so the lane has not been routed
with these changes and the top has not been built on them.

Cause
=====

In run lane-eco-20 the per-lane capture skew read 173.6 ps at SS against
40 ps (checks/, flat with the top of run top-eco-21). Read at that lane's
clock tree stage with flow/report_capture.tcl (placement parasitics, clock
wires on M5), the capture clock path was::

   rx_fclk (in)                        34.8 ps
   _36454_/Y  (AO21x1, 9.1 fF, 141 ps slew)   88.0 ps
   clkbuf_early_0/Y (BUFx12)           55.0 ps
   u_capture.rise_data[0]/CLK          180.6 ps at SS

The root multiplexer (rx_fclk or, in shift, scan_clk, from the RTL) is an
AO21x1 that the placer left 45 um from the rx_fclk pin, driving both the early
buffer and the tree's root buffers. The two frame flops sat 75 um from their
pin, the eight data flops beside theirs. In shift mode the capture clock came
over the whole lane from the scan_clk pin at the east edge, through the
AND2x2 that enables it, unbuffered over 174 um (191.4 ps at FF against the
port reference of 132.1 ps), so the shift hold repair padded the link inputs,
and unequally: three HB4xp67 on rx_data[0], one on rx_frame.

Changes
=======

* flow/pre_cts.tcl (EARLY_CLOCK_SINKS_AT_PORTS): each capture flop and the
  input buffer ahead of it are put beside the flop's port, and the root
  multiplexer is sized to AO21x2 and put beside rx_fclk.
* flow/post_cts.tcl: the tree builder takes the multiplexer back towards the
  tree (46 um from the pin in a first trial of this run); it is put beside
  rx_fclk again after the tree, drives the early buffer and one BUFx12 towards
  the tree, and the scan_clk leg to it gets a BUFx12 every 45 um
  (EARLY_CLOCK_SCAN_PORT, EARLY_CLOCK_REPEATER_SPACING).

Results
=======

`make lane-capture` (flow/report_capture.tcl) on each run's 4_cts.odb, one
mode and corner a session, logs ``capture_*.log`` in the lane's log folder.
Setup and hold slack at the capture flops, in ps:

================================= ========================== ==========================
Figure                            lane-eco-20 (its 4_cts)    lane-cts-22
================================= ========================== ==========================
Capture clock, func, SS           180.6 ps                   84.3 ps
Capture clock, shift, FF          191.4 ps                   165.2 ps
Delay cells on the link inputs    3 HB4xp67 on rx_data[0],   2 HB4xp67 on every input
                                  1 on rx_frame
Setup, rising-edge flops, SS      +17.4 to +24.6             +42.0 to +44.2
Setup, falling-edge flops, SS     +112.5 to +198.8           +152.4 to +154.6
Hold, shift, rising flops, FF     +29.5 to +52.6             +17.1 to +18.0
Hold, shift, rising flops, SS     not read                   +113.1 to +115.3
rx_fclk register tree median      414.7 ps                   356.1 ps
Hold buffers, functional repair   9,326                      9,327
Hold buffers, shift pass          1,922                      1,915
================================= ========================== ==========================

The spread of setup slack over a lane's five rising-edge (or five
falling-edge) flops is the spread of data minus clock, the figure that the
capture skew target bounds: 2.2 ps at this stage, against 7.2 ps and 86.3 ps
in lane-eco-20's tree. The repeated scan_clk leg did not make the shift clock
much earlier (165.2 against 191.4 ps at FF: three BUFx12 take 75 ps over
173 um), so the shift repair still pads every link input with two HB4xp67;
they are now the same on every input. The flow's shift pass after global
routing added two hold buffers, none on the link inputs.

What is left
============

Detailed routing, the lane's ECO (now with its slew pass), its views, its
sign-off, and the top rebuilt on those views; the flat capture skew can only
be read with a routed top on this lane.
