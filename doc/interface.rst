==========================================
Anianiau-BF receive beamformer: interface
==========================================

.. sectnum::

Overview
========

This document specifies what is seen at the ports and registers of
``bf_top`` and of the lane partition ``bf_lane``. It gives every rule that a
testbench needs, and states the outcome wherever two requests can meet on one
address or resource. Times are in core cycles of 941.18 ps unless a unit is
given.

Ports
=====

Top ports
---------

The top's ports are grouped by interface. Lane 0 is the northmost lane.

================= ====== ======= ===== ===========================================================
Port              Dir    Width   Edge  Function
================= ====== ======= ===== ===========================================================
core_clk          in     1       north core clock, 1.0625 GHz
axi_clk           in     1       north configuration clock, core_clk / 2, rising with core_clk
core_rst_n        in     1       north core reset, active low, asynchronous
axi_rst_n         in     1       north configuration reset, active low, asynchronous
rx_fclk_N         in     1       west  forwarded link clock of lane N (N = 0 to 7), 500 MHz
rx_frame_N        in     1       west  frame pin of lane N, DDR
rx_data_N         in     4       west  data pins of lane N, DDR
tx_fclk           out    1       east  forwarded output clock, core_clk / 4
tx_data           out    4       east  output data, DDR
s_axi_awaddr      in     12      north write address
s_axi_awvalid     in     1       north
s_axi_awready     out    1       north
s_axi_wdata       in     32      north write data (all 32 bits written, no WSTRB)
s_axi_wvalid      in     1       north
s_axi_wready      out    1       north
s_axi_bresp       out    2       north 00 OKAY, 10 SLVERR
s_axi_bvalid      out    1       north
s_axi_bready      in     1       north
s_axi_araddr      in     12      north read address
s_axi_arvalid     in     1       north
s_axi_arready     out    1       north
s_axi_rdata       out    32      north read data
s_axi_rresp       out    2       north 00 OKAY, 10 SLVERR
s_axi_rvalid      out    1       north
s_axi_rready      in     1       north
scan_clk          in     1       north scan shift clock, 100 MHz
test_mode         in     1       north 1 selects scan_clk at every clock root
scan_en           in     1       north scan shift enable
scan_in           in     48      north chain inputs, [5N+4:5N] for lane N, [47:40] for the top
scan_out          out    48      north chain outputs, numbered as scan_in
================= ====== ======= ===== ===========================================================

The AXI slave has no PROT or WSTRB inputs.

Lane ports
----------

Every lane port except the link inputs and the clocks is registered inside the
lane. ``core_rst_n`` and ``link_reset`` are synchronous to ``core_clk``.

============ ====== ======= ===== =============================================================
Port         Dir    Width   Edge  Function
============ ====== ======= ===== =============================================================
rx_fclk      in     1       west  link clock
rx_frame     in     1       west  frame pin
rx_data      in     4       west  data pins
core_clk     in     1       east  core clock
core_rst_n   in     1       east  core reset, active low, synchronous
link_reset   in     1       east  link domain reset. link_locked falls in the cycle
                                  after link_reset is first sampled high. A row_release
                                  sampled at the edge that first samples link_reset
                                  high, or at one of the next three edges, is still
                                  served with its row. Later ones are ignored, and
                                  the lane empties its buffer and holds its link domain
                                  in reset until link_reset has been low for five
                                  cycles. The top stops releasing when it sees
                                  link_locked fall, so every row_release that it sends
                                  is served with a row of every lane.
row_valid    out    1       east  high for the 8 cycles of a row's bins
row_data     out    64      east  bin k: {I sign-extended to 32 bits, Q sign-extended to 32 bits}
row_ready    out    1       east  the buffer holds at least one complete row
row_first    out    1       east  the head row carries the profile-start flag
row_release  in     1       east  one-cycle pulse: stream the head row. Pulses are at
                                  least 23 cycles apart, and a pulse sooner after one that
                                  streamed is ignored.
row_discard  in     1       east  one-cycle pulse: drop the head row
link_locked  out    1       east  the aligner is locked and the row pointer is moving
eb_error     out    1       east  the buffer is full (occupancy EB_DEPTH). A row that
                                  arrives at a full buffer overwrites the oldest unread
                                  row, so the core side must take a row first. The top
                                  never lets a buffer overfill.
cfg_valid    in     1       east  register access strobe of this lane
cfg_write    in     1       east  the access is a write
cfg_addr     in     4       east  register number
cfg_wdata    in     32      east  write data
cfg_rdata    out    32      east  the register selected by cfg_addr two cycles earlier
scan_clk     in     1       east  scan clock
test_mode    in     1       east  selects scan_clk for rx_fclk
scan_en      in     1       east  scan shift enable
scan_in      in     5       east  chain inputs
scan_out     out    5       east  chain outputs
============ ====== ======= ===== =============================================================

Digitizer link
==============

Each lane's link carries the eight subarrays of one row of the array (lane
N carries subarrays 8N to 8N+7). Every edge of ``rx_fclk`` (rising and
falling) is the centre of a unit interval (UI) of 1 ns, and each of the four
data pins carries one bit per UI. Data is valid from 320 ps before to 320 ps
after each ``rx_fclk`` edge at the pins.

A sample word W[31:0] holds I in bits 31:16 and Q in bits 15:0, both signed.
It takes 8 UI, most significant nibble first: UI k (k = 0 to 7) carries
W[31-4k:28-4k], with ``rx_data[3]`` the most significant bit of the nibble.
A snapshot on one link is 8 samples (subarray x = 0 to 7 of the row), that is
64 UI or 64 ns. The link has no idle time.

``rx_frame`` is high during the 8 UI of sample 0 of every snapshot. On the
first snapshot of a profile it is high for 16 UI (samples 0 and 1). It is low
otherwise. The first UI of a snapshot may fall on a rising or a falling edge.

Output link
===========

Beats
-----

``tx_fclk`` runs at ``core_clk`` / 4 with two core cycles high and two low.
``tx_data`` changes on the core edge one cycle before each ``tx_fclk`` edge
and carries one 4-bit beat per edge. A 32-bit word W takes 8 beats, most
significant nibble first, with ``tx_data[3]`` the most significant bit. A word
takes 16 core cycles. Idle beats are 0. A core reset cuts the packet in
progress. ``tx_fclk`` can start one more high phase in the first two cycles of
the reset. It completes that phase and is then held low until the reset ends.

Packets
-------

A packet starts with a header word whose first nibble is not zero, so a
receiver finds it among idle beats. A packet may start on any beat. Packets
never overlap, and only a core reset interrupts one.

================ ======= ==================================================================
Header field     Bits    Gate packet (type 0xA)
================ ======= ==================================================================
type             31:28   0xA
profile          27:16   profile number, incremented at every released marker, mod 4096
reserved         15:13   0
gate             12:8    gate slot in the profile, 0 to GATES-1
reserved         7:0     0
================ ======= ==================================================================

A gate packet holds the header and 64 beam words, beam 0 first. Beam word b is
{sat16(rshift_round(sum I, OUT_SHIFT)), sat16(rshift_round(sum Q, OUT_SHIFT))},
I in bits 31:16.

================ ======= ==================================================================
Header field     Bits    Dump packet (type 0xD)
================ ======= ==================================================================
type             31:28   0xD
count            27:21   N, the number of words that follow (1 to 70)
start            20:7    index of the first word in the dump stream
integration      6:0     integration number, mod 128
================ ======= ==================================================================

The dump stream of one integration has 512 x G words, where G is GATES as it
was at the start of the integration. Word index i = 8 x G x beam + 8 x gate + j
holds, for j = 0 to 7, lag 0 I, lag 0 Q, lag 1 I, lag 1 Q, lag 2 I, lag 2 Q,
lag 3 I and lag 3 Q of that beam and gate slot, as signed 32-bit values.
Words of a gate slot that was not written in the integration are 0. The
stream is sent in order, in packets that follow each other without a gap
in the stream.

Timing
------

A gate packet starts a fixed number of cycles after the release of its gate's
last snapshot. No dump word is on the link when a gate packet is due.

Registers
=========

Register map
------------

Registers are 32 bits wide at word-aligned byte addresses. Address bits 1:0
are ignored. Bits not listed read 0 and ignore writes, except that GATES and
INTEGRATION compare their writes as stated below the table.

=============== ============== ======== ============ ============================================
Offset          Name           Access   Reset        Fields
=============== ============== ======== ============ ============================================
0x000           ID             RO       0x4246_0001  identification
0x004           CONTROL        RW       0            [0] RUN, [15:8] LINK_RESET
0x008           STATUS         RO, W1C  0            see below
0x00C           GATES          RW       32           [5:0] gates per profile
0x010           INTEGRATION    RW       1            [15:0] profiles per integration
0x014           SHIFTS         RW       0            [4:0] OUT_SHIFT, [12:8] LAG_IN_SHIFT,
                                                     [19:16] LAG_OUT_SHIFT
0x018           GATE_COUNT     RO       0            gate packets sent, wraps
0x01C           DUMP_COUNT     RO       0            dumps completed, wraps
0x100 to 0x1FC  PHASE[b]       RW       none         [27:14] cosine, [13:0] sine, for beam b
0x200 to 0x3FC  LANE[n].REG[r] per r    see below    address 0x200 + 0x40 n + 4 r
other           reserved       RO       0            reads 0, writes ignored, OKAY
=============== ============== ======== ============ ============================================

GATES compares the whole written word: 0 stores 1 and any value above 32
stores 32. A write to INTEGRATION whose bits 15:0 are 0 stores 1.

The STATUS fields are listed below. Live fields follow the design. Sticky
fields are set by the event and cleared by writing 1.

======= =============== ====== ==================================================================
Bit     Field           Kind   Meaning
======= =============== ====== ==================================================================
7:0     LOCKED          live   link_locked of lanes 7 to 0
8       ALIGNED         live   the release unit is in run
9       DUMP_ACTIVE     live   a dump is pending or its words are being read. It clears when
                               the last word is read, before that word has left the link.
16      ALIGN_LOST      sticky an alignment ended other than by RUN = 0
17      LAG_SATURATED   sticky a lag accumulation saturated
18      EB_ERROR        sticky a lane raised eb_error
19      PROFILE_ERROR   sticky a marker arrived where the profile length did not expect it
======= =============== ====== ==================================================================

The lane registers are listed below.

===== ============= ======== =========== =====================================================
r     Name          Access   Reset       Fields
===== ============= ======== =========== =====================================================
0-7   COEF[x]       RW       0x4000_0000 [31:16] real part, [15:0] imaginary part, Q1.14
8     LANE_STATUS   RO       0           [0] link_locked, [1] slip, [2] eb_error,
                                         [13:8] occupancy in rows
9-15  reserved      RO       0           reads 0, writes ignored
===== ============= ======== =========== =====================================================

Register domains
----------------

ID, CONTROL, GATES, INTEGRATION and SHIFTS are in the ``axi_clk`` domain and
are reset by ``axi_rst_n``. STATUS, GATE_COUNT, DUMP_COUNT, PHASE and the lane
registers are core-side registers. While the core domain is in reset, an
access to a core-side register completes with SLVERR, returns 0 and has no
effect. An access that the core side has served before its reset completes with
OKAY.

Collisions and ordering
-----------------------

The slave serves one transaction at a time. The outcome of every case where
requests meet on one address or resource is given below.

=================================================== ==================================================
Case                                                Outcome
=================================================== ==================================================
Write (address and data present) and read pending   The write completes first, so the read returns
in the same cycle, same address                     the new value.
Write address and write data in different cycles    Both are accepted in either order; the write
                                                    takes place when both are present.
PHASE write while beams are rotated                 The write waits for one of the four idle beam
                                                    cycles of a snapshot. Snapshots whose rotation
                                                    starts after the write use the new value.
PHASE read                                          Waits for an idle beam cycle likewise.
COEF write while the lane streams a row             The row in flight keeps the old set. The new
                                                    value applies from the next row_release.
SHIFTS write while gates are formatted              SHIFTS is taken once per gate, when beam 0 of
                                                    the gate leaves the output queue for
                                                    formatting. All 64 beam words of that gate's
                                                    packet (OUT_SHIFT) and every lag product
                                                    formed for that gate (LAG_IN_SHIFT of its
                                                    operands and LAG_OUT_SHIFT) use the values
                                                    taken then, so a write applies from the first
                                                    gate whose beam 0 leaves the queue after the
                                                    write reaches the core. This holds also when
                                                    an AXI reset clears SHIFTS.
STATUS write of 1 in the cycle a sticky event       The event wins: the bit stays set.
occurs
CONTROL.RUN cleared while aligned                   The alignment ends at once. ALIGN_LOST is not set.
Any access during core reset to a core-side         SLVERR, no effect.
register
=================================================== ==================================================

Lane configuration port
-----------------------

A write takes place when ``cfg_valid`` and ``cfg_write`` are high in a cycle.
A COEF write in the cycle of a ``row_release`` applies from the release after
it.
``cfg_rdata`` shows the register selected by ``cfg_addr`` two cycles earlier,
including the effect of a write in that cycle. The top holds ``cfg_addr`` for
at least three cycles before it samples ``cfg_rdata``, and five in this design. A core reset returns
every COEF register to 0x4000_0000 (unity).
