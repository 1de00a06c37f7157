=====================================
lane-synth-eb: elastic-buffer depth
=====================================

The lane was synthesized at the slow corner with each of the three accepted
elastic-buffer depths, to set ``EB_DEPTH`` to the value that brings the lane
nearest its planned 23,000 instances. The synthesis settings are those of
flow/bf_lane/config.mk (three Vt flavours, no adder map, ``-noabc``).

============ ========== ===================================
EB_DEPTH     Cells      Note
============ ========== ===================================
8            20,856
16           22,901     chosen, 0.4% under the plan
32           30,724
============ ========== ===================================

The depth stays at the RTL default of 16. Before the correction multiplier
was rewritten (lane-place-1), the counts were 23,196, 30,085 and 43,832, and
8 would have been nearest. The elastic buffer holds 16 rows of 257 bits, so
the lane has 6,730 flops, which sets its scan chains at five (plan, section
DFT and clock gating).
