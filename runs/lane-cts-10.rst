==================================================
lane-cts-9, lane-cts-10: lane clock tree and hold
==================================================

Run lane-cts-9 was the first clock tree of the lane with its five scan chains
stitched after global placement. Repair in functional mode inserted 9,364
hold buffers, and the separate shift-mode session another 2,088, after which
detailed placement failed:

::

   [INFO RSZ-0046] Found 9357 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9364 hold buffers.
   ...
   [INFO RSZ-0046] Found 2893 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2088 hold buffers.
   [INFO DPL-0034] Detailed placement failed on the following 60 instances:

The loads of the hold buffers were read from the database. Nearly all are
scan inputs (``u_buffer`` SI 4,371, ``u_config`` SI 244, ``u_correct`` SI 217,
``u_fft`` SI 206, ``u_output`` SI 157). The SDFH cells have no timing condition
on SE, so a scan hop is timed in both modes, and in the ``rx_fclk`` tree (func)
and in shift mode it carries 50 ps of hold uncertainty against a
clock-to-output of about 25 ps at FF. One delay cell per hop is therefore
part of the design, not a repair of a bad tree. The lane's core area was
sized without them.

The tree itself was read too. ``core_clk`` reached the flops between 109 and
242 ps at SS (134 ps apart). The register branch is seven buffers deep, and the
builder delays it with two extra buffers to match the clock-gated branches. On
``rx_fclk`` it put six delay buffers in front of the register branch, so the
capture flops were clocked 295 ps after the pin and their inputs took delay
cells for hold. Six trees were built from the placed lane with other settings
of the builder and no repair, to see whether the depth was a setting:

========================================================= =============== ===============
Builder settings (besides the buffer list)                core_clk (ps)   skew (ps)
========================================================= =============== ===============
sink clustering (stock)                                   125 to 279      154
and ``-balance_levels``                                   125 to 279      154
and clock gates as ICGx4                                  125 to 279      154
clusters of 30 within 40 um                               125 to 277      152
clusters of 30, buffers 100 um apart                      123 to 271      148
clusters of 30, ``-no_insertion_delay``                   97 to 353       256
========================================================= =============== ===============

None changed the depth, so the tree stays as built, and two changes were made:

- The lane's core area allows one HB4xp67 per flop (712 um2), which took the
  die from 134.78 x 58.32 um to 145.584 x 62.64 um (flow/floorplan.py).
- The ten capture flops are taken off the tree before it is built and hung on
  a buffer of their own at the root net afterwards (``EARLY_CLOCK_SINKS``).

Run lane-cts-10, with both, completed. Functional repair inserted 9,269 hold
buffers and shift repair 2,101, and placement stayed legal:

========================== =============== ===============
Figure                     lane-cts-9      lane-cts-10
========================== =============== ===============
Die (um)                   134.78 x 58.32  145.584 x 62.64
Capture clock latency, SS  295 ps          47 ps
core_clk latency, SS       109 to 242 ps   108 to 242 ps
Hold buffers (func/shift)  9,364 / 2,088   9,269 / 2,101
Legal placement            no (DPL-0036)   yes
Setup after repair, SS     -55.1 ps        -9.7 ps
Hold after repair          +15.0 ps        -4.0 ps
========================== =============== ===============

The ``core_clk`` skew of 134 ps is open (the specification's 100 ps is a flat
figure, and the lane's 242 ps of insertion is within its 250 ps share).
