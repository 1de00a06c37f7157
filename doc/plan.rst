=====================================
Anianiau-BF receive beamformer: plan
=====================================

.. sectnum::

Design
======

Anianiau-BF forms 64 receive beams from an 8x8 array of subarrays for an
ionospheric imaging radar receiver. It is the digital beamforming stage of the
receive chain that the reference describes (Scalable Front-End Digital Signal
Processing for a Phased Array Radar Demonstrator, slide 8, channel
equalization followed by the formation of N beams). Two copies sit on the chip,
one per polarization.

Eight lane partitions (``bf_lane``) each capture one digitizer link, correct
the gain and phase of their eight subarrays and transform their row with an
8-point FFT. The top (``bf_top``) corner-turns the rows, transforms the
columns, rotates each beam by a programmable phase and sums 32 snapshots into
a range gate. Gates leave on a 4-pin DDR link. The top also forms lag products
of each gate with the three gates before it, accumulates them over an
integration and dumps the accumulators into the idle slots of the same link.

The design is implemented in the ASAP7 kit with a core clock of 1.0625 GHz.
The lanes are hardened once and placed eight times. The 21 SRAMs are in the top.

Numbers used throughout
-----------------------

The figures below follow from the sample rate and the core clock.

====================== ================================= ===================
Quantity               Derivation                        Value
====================== ================================= ===================
Core period            1 / 1.0625 GHz                    941.18 ps
Snapshot (64 samples)  1 / 15.625 MS/s                   64 ns = 68 cycles
Link bit rate per lane 8 samples x 32 bit / 64 ns        4 Gb/s on 4 pins
Link clock             1 Gb/s per pin, DDR               500 MHz
Gate                   32 snapshots                      2176 cycles
Profile                GATES gates (1 to 32)             up to 69,632 cycles
Output link            4 bit x 2 edges x 265.6 MHz       2.125 Gb/s
Output word            8 beats of 4 bit, 2 cycles a beat 16 cycles
Gate packet            1 header + 64 beam words          1040 cycles, 47.8%
====================== ================================= ===================

Levels, clocks and modes
========================

Levels
------

The design has two levels. The lane is a hard macro inside the top.

=============== ======== ====================== ====== ===========================
Level           Module   Configuration          Copies Planned cells
=============== ======== ====================== ====== ===========================
Lane partition  bf_lane  signoff/bf_lane.toml   8      23,000
Top             bf_top   signoff/bf_top.toml    1      18,000 own, plus 21 SRAMs
=============== ======== ====================== ====== ===========================

Clocks
------

The clocks below are created under these SDC names. In the lane the link
clock is ``rx_fclk``.

=================== ============================================ ========== ================ ======
Clock               Source                                       Period     Uncertainty      Mode
                                                                            setup / hold
=================== ============================================ ========== ================ ======
core_clk            port core_clk                                941.18 ps  30 / 8 ps        func
axi_clk             port axi_clk, rising on every other          1882.35 ps 50 / 50 ps       func
                    core_clk rising edge
rx_fclk_0..7        ports of the same names                      2000 ps    50 / 50 ps       func
tx_fclk             core_clk divided by 4, output port tx_fclk   3764.71 ps 100 / 100 ps     func
scan_clk            port scan_clk                                10 ns      100 / 50 ps      shift
=================== ============================================ ========== ================ ======

The link clocks are locked to the core clock's reference, so 32 link cycles
last exactly 68 core cycles, but their phase is unknown. They are timed as
asynchronous to ``core_clk`` and to each other. ``axi_clk`` and ``core_clk``
are one synchronous pair, and paths between them take the pair's 50 ps in both
directions, set from clock to clock where ``axi_clk`` launches into
``core_clk``.

Modes
-----

The design has two modes. In ``shift`` a clock multiplexer at the root of
every functional clock selects ``scan_clk``, so the SDC of that mode creates
``scan_clk`` alone.

====== ========= ======= ==========================================
Mode   test_mode scan_en Clocks
====== ========= ======= ==========================================
func   0         0       core_clk, axi_clk, rx_fclk_0..7, tx_fclk
shift  1         1       scan_clk
====== ========= ======= ==========================================

Data path
=========

Link capture and alignment
--------------------------

Each lane receives one source-synchronous link: four data pins and a frame
pin, with a 500 MHz forwarded clock. Each pin carries one bit per unit
interval (UI) of 1 ns, on both edges of ``rx_fclk``. Each data pin and the
frame pin are captured by a rising-edge and a falling-edge flop placed at the
pin. The link format is given in the interface specification, section 3 (Digitizer link).

The aligner finds the rising edge of the frame pin. The first UI of a
snapshot can fall on either edge of ``rx_fclk``, so the aligner slips the
pairing by one UI where needed. It assembles 32-bit samples (16-bit I, 16-bit
Q) and writes them into the elastic buffer. Lock is declared after four
consecutive snapshots whose frame rising edge lies exactly 64 UI after the
previous one, with a frame width of 8 or 16 UI. Lock is declared at the fifth
of these frame edges, and the snapshot that it starts is the first row written.
Lock is dropped on a rising edge anywhere else, on a missing rising edge, or
on any other width. A width of 16 UI marks the first snapshot of a profile.

Elastic buffer
--------------

The elastic buffer holds ``EB_DEPTH`` rows. A row holds the eight 32-bit
samples of one snapshot and the profile-start flag. The writer, in the
``rx_fclk`` domain, shifts the first seven samples of a snapshot into an
assembly register and writes the whole row, with the eighth sample as it
completes, in one cycle. Each row has its own clock gate, so the buffer has
16 row gates and one assembly gate at ``EB_DEPTH`` 16. A gate per sample
slot would put 128 gates at one spot, because placement groups the buffer's
flops by bit (run lane-grt-7). The writer advances a Gray-coded row pointer
once per snapshot. The pointer has log2(``EB_DEPTH``) + 1 bits, so it
must wrap at a power of two. ``EB_DEPTH`` therefore takes only 8, 16 or 32,
and any other value fails elaboration.

The time from the capture of a snapshot's last UI to the pointer advance must
not depend on the slip. After a slip of zero the last UI is captured on a
falling edge, and after a slip of one on a rising edge. The writer keeps a
rising-edge and a falling-edge copy of the pointer and the slip selects the
copy that advances 4 UI after the last capture. The selected copy is
synchronized into ``core_clk`` by two flops.

The core side sees the occupancy (synchronized write pointer minus read
pointer). A row is ready when the occupancy is at least one. ``eb_error`` is
raised while the occupancy equals ``EB_DEPTH``. A watchdog drops the lane's
``link_locked`` when the synchronized write pointer has not moved for 102
core cycles (one and a half snapshot periods of 68 cycles) while the lane is
locked, so a link clock that stops for one snapshot period or longer is seen
in the core domain.

A link clock that stops inside a snapshot and resumes pauses the lane's
capture and row assembly, which continue where they stopped. The row in
progress then holds samples from before the gap and from after it, and
carries the profile-start flag of the snapshot that started it. A gap of a
whole number of snapshot periods leaves the frame edges in place, so the
aligner keeps its lock. ``link_locked`` then falls once the write pointer has
not moved for 102 cycles and returns once the pointer moves again, when the
mixed row is written. The release unit ends the alignment when
``link_locked`` falls (ALIGN_LOST in run) and seeks the next marker, so the
mixed row joins no gate. ``link_locked`` returns in the cycle after the
mixed row is ready, while the release unit is still off and discards every
ready row, so the mixed row is normally dropped there. A mixed row that is
still held when seeking begins, and carries the profile-start flag, stays at
the head of the lane's buffer until the buffer fills and EB_ERROR is set.
Either way the alignment returns at the next marker. A gap of any other
length moves the frame edges, and the aligner drops lock as for any other
misplaced or missing frame edge.

Correction and row FFT
----------------------

On ``row_release`` the lane streams its head row, one sample a cycle, through
the gain and phase correction and the row FFT. The eight coefficients are
copied into a shadow set at the release, so one row always uses one
consistent set. Each sample x is multiplied by its subarray's coefficient c
(Q1.14, unity 0x4000):

    yr = sat18((xr*cr - xi*ci + 2^13) >>> 14),
    yi = sat18((xr*ci + xi*cr + 2^13) >>> 14).

The row FFT is an 8-point radix-2 decimation-in-frequency FFT,
X[k] = sum y[n] W^(nk) with W = exp(-j 2 pi / 8), computed in this order:

1. u[n] = y[n] + y[n+4] and v[n] = (y[n] - y[n+4]) W8^n, for n = 0 to 3.
2. For each half h (u and v): p[n] = h[n] + h[n+2] and q[n] = (h[n] - h[n+2]) W4^n, for n = 0 and 1.
3. Two-point butterflies a + b and a - b.

Multiplication by W8^2 = W4^1 = -j is exact. The other two twiddles use the
rounded constant 23170 (1/sqrt 2 in Q15), with R(z) = (z * 23170 + 2^14) >>> 15:

========== ================ ================
Twiddle    Real part        Imaginary part
========== ================ ================
W8^1       R(a + b)         R(b - a)
W8^3       R(b - a)         R(-(a + b))
========== ================ ================

The eight bins leave on ``row_data`` in natural order on eight consecutive
cycles, I and Q sign-extended to 32 bits each. All eight lanes stream in the
same cycles because the top releases them together.

Release unit
------------

The release unit raises ``row_release`` to all lanes in the same cycle, so the
eight rows of a snapshot always enter the top together. It has three states.

========= ====================================================================
State     Action
========= ====================================================================
off       CONTROL.RUN is clear or some lane is unlocked. Every row of every
          lane is discarded as it arrives.
seek      All lanes are locked. Head rows without the profile-start flag are
          discarded. When every lane's head row carries the flag, all are
          released together one guard cycle later.
run       Releases follow a free-running count of 68 cycles.
========= ====================================================================

The release unit registers every lane's status once before it decides, and
drives ``row_release`` from one flop per lane, because the lanes span 400 um
of the west edge (run top-place-5). The count is exact because the link
clocks are locked to the core's reference. It keeps the release phase fixed even when the sampling of a row
pointer moves by one cycle. At each scheduled release every lane must show
``row_ready``, and the released flags must agree. A lane that fails this,
drops ``link_locked`` or raises ``eb_error`` ends the alignment. Releases then
stop, STATUS.ALIGN_LOST is set and the unit returns to seek, which takes the
next marked rows.

A lane can miss a marker that the others hold, for example after its link
reset. While seeking, the other buffers then fill up. If any lane raises
``eb_error`` while seeking, every buffer is emptied and the unit waits for the
next marker, so a missing marker never locks the alignment up.

RUN can be set, or the last lane can lock, while a marker row has reached some
lanes and not yet others. The lanes that receive it after seeking begins hold
it alone, fill and raise ``eb_error``, so EB_ERROR is set and the alignment
takes the next marker.

Markers less than ``EB_DEPTH`` snapshots apart are a link fault. A seek that
starts among them can pair the lanes up to ``EB_DEPTH`` - 1 snapshots apart.
No gate closes from such a pairing. It ends with ALIGN_LOST at the first
marker that the lanes disagree on, EB_ERROR can follow, and the profile that
follows can be lost.

Corner turn and column FFT
--------------------------

Each lane writes its bins into its own corner-turn bank (``fakeregfile_64x64``).
A bank holds eight snapshots of eight bins. The column FFT is a streaming
radix-2 FFT over the lanes. For each bin it reads the same address from two
banks per cycle (lanes y and y+4), which shortens the first stage's delay
line from 7 cycles to 3, and transforms the column with the arithmetic of
section 3.3. Beam b = 8 kx + ky, where kx is the row bin and ky the column
bin. The FFT produces ky in the order 0, 4, 2, 6, 1, 5, 3, 7, and the output
queue restores the order, so beams reach the output link in the order 0 to
63. The beam path handles 64 beams in every 68 cycles.

Rotation and gate accumulation
------------------------------

Each beam is multiplied by its phase word (14-bit cosine c and sine s, Q1.12,
unity 4096) from the phase table:

    r = (br*c - bi*s + 2^11) >>> 12,  i = (br*s + bi*c + 2^11) >>> 12.

The rotated beam is added into its 32-bit I and Q sums in the gate-sum RAM
(``fakeregfile_128x64``, address {half, beam}). The first snapshot of a gate
writes without reading. The two halves alternate per gate, so gate n
accumulates in one half while gate n-1 drains from the other. A gate that is
abandoned because the alignment ended leaves its half to the gate that
restarts, so a gate that is still draining is never overwritten.

Snapshots are counted from the released profile marker. The first profile
after a core reset has number 0, and GATES is sampled at each profile start. A gate closes after
32 snapshots and the gate number increments. After gate GATES-1 closes,
snapshots are ignored until the next marker. A marker that arrives before
gate GATES-1 has closed abandons the gate in progress and sets
STATUS.PROFILE_ERROR. Every closed gate is tagged with its gate number and
profile number, and the lag unit and the dump act on these tags.

Memory port schedules
---------------------

The gate-sum RAM has one read port and one write port. Its use in each
68-cycle snapshot is given below, in cycles from V, the cycle in which the
lanes' first bin reaches the top.

=================================================== ================================================
Use                                                 Cycles
=================================================== ================================================
Accumulation read, snapshots 1 to 31 of a gate      V+10 to V+73
Accumulation write                                  V+13 to V+76
Beams 0 to 7 of a closing gate (from the adder      V+13 to V+20
into the output queue, no read)
Drain read of beam k (k >= 8)                       any cycle without an accumulation read, once
                                                    beam k-8 has left the queue
=================================================== ================================================

After a gate closes, the read port is free for 4 cycles, then for the 68
cycles of the next gate's first snapshot (which writes without reading), then
for 4 cycles in every snapshot. The output link takes one word every 16
cycles, 4.25 words a snapshot, against 4 free reads, so the queue must cover a
deficit of about 3.5 words over 14 snapshots plus a burst of 4 between read
bursts. The queue therefore has 8 slots (slot = beam mod 8), which also hold
the first group of beams while their order is restored. The link must take
beam 63 of a gate before beam 0 of the next gate arrives, which leaves it
about 1,180 cycles from beam 0.

The phase table (``fakeram7_64x28``) is read by the rotation in 64
consecutive cycles of every snapshot. A register access takes one of the 4
other cycles (any cycle while the design is not aligned), and its phase_ready
follows 3 cycles later. The longest wait is one snapshot, 68 cycles.

Output formatting
-----------------

The drain reads each finished sum once. The formatter scales each sum by
SHIFTS.OUT_SHIFT, rounds and saturates it to 16 bits:

    word = sat16(rshift_round(sum, OUT_SHIFT)), with rshift_round(x, s) = (x + 2^(s-1)) >>> s for s > 0.

Lag products
------------

For each beam of gate n (gate slot g in its profile), the lag unit forms

    p_k = a x conj(b_k), re = ar*br + ai*bi, im = ai*br - ar*bi, for k = 0 to 3,

where a = sat16(rshift_round(gate n, LAG_IN_SHIFT)) and b_k is gate n-k of the
same beam, scaled the same way. Gates n-1 to n-3 come from the three
lag-history RAMs, which hold raw 32-bit sums. Gate n is then shifted into
them. Each product is shifted right by LAG_OUT_SHIFT (arithmetic, towards minus
infinity) and added with saturation into one 32-bit I and Q field of the
accumulator word (beam, g). A saturation sets STATUS.LAG_SATURATED. Lag k is
accumulated only where g >= k and gates g-1 to g-k of the same profile were
processed.

Each gate slot has a written flag, cleared at a core reset and at the start of
every integration. The first pass of a slot in an integration writes its
words, sat32 of the shifted product (zero for the lags that are not
accumulated), and later passes add to them. The dump sends zero for a slot whose flag is clear. Old sums therefore
never reach a dump, whatever interrupted the integration before.

Integration and dump
--------------------

An integration lasts INTEGRATION profiles, at least one. Integrations are
numbered from 0 after a core reset. It starts at a profile boundary (a
released marker) when no dump is pending. INTEGRATION is read when the
integration starts. Every profile that starts counts, including one that an
alignment loss cuts short. The integration ends when its last profile ends, at
the next marker or when the alignment ends, also by RUN = 0. The dump starts
once every gate already closed in the integration has passed the lag unit.
Accumulation pauses until the dump has read its last word and resumes at the
next profile boundary with the next integration. Gate packets keep flowing
throughout.

The dump sends 8 words for each of the 64 x GATES accumulator words, 512 x
GATES words in all. The link has 71 free word slots in each gate period, and
one dump packet of a header and at most 70 words fits in each. The dump
therefore takes ceil(512 x GATES / 70) gate periods:

======= =========== ================= ============================
GATES   Dump words  Gate periods      Profiles of link time
======= =========== ================= ============================
1       512         8                 8
2       1024        15                7.5
8       4096        59                7.4
32      16384       235               7.3
======= =========== ================= ============================

Accumulation resumes at the first profile boundary after the dump's last
read, so the dead time between integrations is about eight profiles.

Bit widths and growth
---------------------

Every stage keeps its full width, so no stage overflows for any input or
register setting. The bound of each stage follows from 16-bit samples.

=========================== ====================================== ========= ==========
Stage                       Bound on each of I and Q               Width     Carried as
=========================== ====================================== ========= ==========
Sample                      2^15                                   16        16
Corrected sample            saturated                              18        18
Row FFT output              8 sqrt2 2^17 = 1.48e6                  22        32 on row_data
Column FFT output           64 sqrt2 2^17 = 1.19e7                 25        25
Rotated beam                x 2 sqrt2 for the largest phase word   27        27
Gate sum                    x 32 = 1.07e9 < 2^31                   32        32
Beam word, lag operand      saturated                              16        16
Lag product                 2^31                                   33        33
Lag accumulator             saturated                              32        32
=========================== ====================================== ========= ==========

Longest integration per lag shift
---------------------------------

A lag-0 product of full-scale operands reaches 2^31. After a shift of s it is
at most 2^(31-s), so P profiles cannot saturate a 32-bit accumulator while
P x 2^(31-s) <= 2^31 - 1, that is P <= 2^s - 1. With LAG_OUT_SHIFT of zero a
single full-scale product saturates.

================ ====================================
LAG_OUT_SHIFT    Longest integration without saturation
================ ====================================
0                0 (one full-scale product saturates)
1                1
2                3
3                7
4                15
s                2^s - 1
15               32,767
================ ====================================

Output link
-----------

``tx_fclk`` is ``core_clk`` divided by 4 on the block, two core cycles high and
two low. The divider and the serializer feed one plain output flop for each of
``tx_fclk`` and ``tx_data[3:0]``, placed beside the east pins, so the forwarded
clock and the data leave the block through matched flops and wires. One 4-bit beat is sent on each edge of ``tx_fclk``, which is one beat
every two core cycles. Data changes on the core edge one cycle before each
``tx_fclk`` edge, so ``tx_fclk`` is centred in the data eye. Packet formats
are given in the interface specification, section 4 (Output link).

A gate packet starts on the first beat after its first beam is ready. The
scheduler starts no dump word that could still be on the link when the next
gate packet is due. The time at which a gate packet is due is known from the
release of its gate's last snapshot, well before the packet starts. With no
gate in progress, a packet cannot be due within 2176 cycles, which is longer
than the largest dump packet.

The beat grid is two core cycles long, and the release time has a random
phase against it after each reset. At the first release of an alignment the
divider stretches one half-period by one core cycle where needed, so every
gate packet starts a fixed number of cycles after its release. ``tx_fclk``
never has a pulse shorter than two core cycles, also at a core reset: the
divider's reset takes effect only while its output is low, and the output
flops reset one cycle later.

Configuration
=============

The AXI4-Lite slave and the configuration registers run on ``axi_clk``. Lane
coefficients live in the lanes in the ``core_clk`` domain. The top decodes the
lane number and drives that lane's own ``cfg_valid``. The other ``cfg_*``
inputs are shared, and each lane returns the addressed register on its own
``cfg_rdata``, so a read returns the value that the datapath uses. The phase
table is single-ported, so a register access waits for one of the four idle
beam cycles of a snapshot. The register map is in the interface specification, section 5 (Registers).

Memories
========

All 21 SRAMs are in the top, each behind a wrapper that registers its output
in the cycle after the read, so read data is available two cycles after the
address.

====================== ===== ========================= ========================================
Function               Count Macro                     Word
====================== ===== ========================= ========================================
Corner-turn banks      8     fakeregfile_64x64 (1R1W)  one bin, 32-bit I and Q
Gate sums              1     fakeregfile_128x64 (1R1W) one beam sum, two halves of 64
Lag history            3     fakeregfile_64x64 (1R1W)  one beam's gate, raw 32-bit I and Q
Phase table            1     fakeram7_64x28 (1RW)      cosine and sine, 14 bits each
Lag accumulators       8     fakeram7_256x256 (1RW)    four lags of one beam and gate
====================== ===== ========================= ========================================

The accumulator word holds lag 0 I in bits 31:0, then lag 0 Q, lag 1 I and so
on up to lag 3 Q in bits 255:224. Accumulator address a = 32 x beam + gate
selects RAM a[10:8] and row a[7:0].

The kit's timing views of these macros are typical only, so they carry a 10%
derate, and results that depend on them are estimates. For static IR drop the
specification assumes 3 mW for each 64x64 and the 128x64, 1 mW for the 64x28
and 1.5 mW for each 256x256.

Latency
=======

Latency runs from the capture of the last word of a gate's last snapshot on the
latest lane (the ``rx_fclk`` edge that samples its last UI) to the first beat of
that gate's packet (the ``tx_fclk`` edge at which the header's first nibble is
sampled), counted in whole core cycles. The limit is 72 cycles, and the value
may vary by at most one cycle across resets with lane arrivals offset by up to
8 UI.

================================================= ============ ==============
Step                                              Plan         Implemented
================================================= ============ ==============
Last UI captured to row_release                   12           about 10 (rest
                                                               of the total)
row_release to the lane's first bin               16           17
First bin to beam 0 in the output queue           10           14
Beam 0 to the header's first beat on tx_data      4            2
Header beat to the tx_fclk edge that samples it   4            1
Total                                             46           44 to 45
================================================= ============ ==============

The implemented column gives the fixed cycle counts of the RTL from the
release on. Before the release, the row pointer moves 4 UI after the last UI
is captured, its two-flop synchronizer and the lane's registers make the row
visible about 4 cycles later, and the guard cycle and the random phase
between the link and core clocks make up the rest. The total is the bench's
measurement (tb/README.md).

After alignment, releases follow the 68-cycle count and everything after the
release is in the ``core_clk`` domain with a fixed length. The beat grid
follows the first release. The latency can therefore vary only by where the
first release falls against the latest lane's capture, which is one core
cycle. No stage may be added to the release path or the path east of the
release without a new budget.

Resets
======

``core_rst_n`` and ``axi_rst_n`` are asynchronous inputs, each synchronized in
the top by two flops after the clock multiplexer. The synchronized core reset
reaches each lane through a registered copy. Each lane's link domain has its
own reset synchronizer, asserted by the core reset or by that lane's
CONTROL.LINK_RESET bit. All other flops have synchronous resets or none,
because no ASAP7 scan flop has an asynchronous reset.

Each reset acting alone does the following.

=================== ==========================================================
Reset               Effect
=================== ==========================================================
core_rst_n          Lanes return to unity coefficients and lose lock, buffers
                    empty, alignment restarts, STATUS, GATE_COUNT and
                    DUMP_COUNT clear, written flags clear, the packet in
                    progress is cut and the output link goes idle. tx_fclk
                    can start one more high phase in the first two cycles
                    of the reset, completes it and is then held low until
                    the reset ends. CONTROL, GATES, INTEGRATION, SHIFTS and
                    the phase table keep their values. Core-side registers
                    answer SLVERR while the reset is asserted.
axi_rst_n           The AXI slave and CONTROL, GATES, INTEGRATION and SHIFTS
                    return to their reset values. RUN = 0 ends the alignment
                    without setting ALIGN_LOST. Responses in flight are
                    dropped. No handshake is accepted during the reset.
LINK_RESET[n]       Lane n's link domain resets, the lane's buffer empties and
                    its lock drops, which ends the alignment. Other lanes and
                    the core keep running.
=================== ==========================================================

A lane's ``link_locked`` is 0 from the cycle after the lane samples
``core_rst_n`` low or ``link_reset`` high until the lane has locked again after
the reset. The lock that the lane held before the reset is never shown after
it.

DFT and clock gating
====================

Scan chains are stitched per clock tree, with a lockup latch wherever a chain
crosses from one tree to another. Chains hold at most about 1,500 flops. No
chain ends on the first stage of a synchronizer. Each lane has five chains
(``scan_in[4:0]``, three in the ``rx_fclk`` tree and two in ``core_clk``), and
the top adds eight of its own, so the top has 48 chains.

Every scan hop carries the 50 ps hold uncertainty of ``scan_clk``, against a
clock-to-output of about 25 ps at FF, so each hop takes one delay cell. In
shift mode every scan flop loads SI and its D pin captures nothing, so hold
is not checked at the D pins of scan flops in that mode, nor at the lanes'
functional inputs in the top, which end only on such pins. The kit's scan
flops keep an unconditioned hold arc on D, which would otherwise pad the
functional paths. The
lane's core area allows one HB4xp67 (0.102 um2) for each flop.
Clock gates are ICGx1 cells behind the ``bf_clock_gate`` wrapper, with their
test enable tied to ``scan_en``.

Floorplan
=========

The outline is a rectangle of about 1.75:1, taller than wide. The lanes are
wide strips stacked along the west edge, lane 0 at the north, each with its
own link pins beside it in lane order. The output link leaves on the east
edge, and AXI, clocks, resets and scan enter on the north edge.

=============================== ==================================================
Region                          Place
=============================== ==================================================
Lanes                           eight strips along the west edge, channels of at
                                most 12 um between them
Core clock trunk                a 4 um corridor along the lanes' east edges, fed at
                                mid-height
Corner-turn banks               one column of eight just east of the corridor
Column FFT, rotation, gate sums beside the phase table, the gate-sum RAM and the
                                lag history at mid-height
Lag accumulators                two columns of four at the east side, the west
                                column mirrored, pins facing a central channel
Output link                     at the east edge at mid-height
AXI and control                 along the north edge
=============================== ==================================================

Lanes route on M1 to M5 and the top on M1 to M7. Each lane's power grid ends
in supply pins on M5, so M6 and M7 over the lanes stay free for the top's
wiring. The top's grid adds M8 and M9 straps at a 10.8 um pitch over the
whole die. M8 was at 21.6 um until run top-route-15, whose worst static drop
(1.79% on VDD) lay at standard cells up to 10.8 um along thin M5 straps from
the nearest M8 pair. The register files and the phase table have a grid
of their own, with 0.408 um M5 straps at 2.7 um and M8 straps at 10.8 um over
their columns, because a fixed macro power of up to 3 mW dropped 8.7% through
the shared grid's single thin M5 strap (run top-route-13). Slivers narrower
than the M5 strap pitch between two memory columns are blocked for placement,
since they receive no strap. The static IR limit of 2.5% per rail is split as
1.0% within a lane and 1.5% in the top.

The strip and outline sizes are derived from the synthesized cell area in
runs/ and stated in the floorplan generator flow/floorplan.py. The lane's core
holds its scan-flop area and one delay cell for each flop at 58%, and the top's
outline follows from eight lane strips, their channels and the macro columns.

The routed lane (run lane-route-11) holds 5,844 um2 of cells, 67.2% of that
core, because the clock tree, its balancing loads and the repairs took about
800 um2 more than the allowance. The outlines frozen with the RTL as the
die-area goal are those that give the routed lane 58%, with the top outline
that flow/floorplan.py derives from that strip. The generator takes the lane's
goal outline as it stands from run lane-eco-18 on, and checks that the
allowance fits it at no more than 58%. The table gives the goals and the
outlines of the layouts up to run lane-eco-16.

========== ====================== =========== ===================== ===========
Level      Goal (um)              Goal (um2)  Up to lane-eco-16     um2
========== ====================== =========== ===================== ===========
bf_lane    157.248 x 66.960       10,529.3    145.584 x 62.640      9,119.4
bf_top     334.800 x 585.360      195,978.5   314.928 x 550.800     173,462.3
========== ====================== =========== ===================== ===========

Clock trees
===========

``core_clk`` enters on the north edge and is carried to the middle of the
corridor, which feeds equal branches to the eight lanes' ``core_clk`` pins
and to the top's regions. A trunk fed from the north end would put lane 7 up
to 250 ps behind lane 0 at SS. The flat limits are 595 ps of insertion delay
and 100 ps of skew. The route from the north edge to mid-height and on to an
end lane is about 408 um, which takes up to about 270 ps at SS, so the split
below keeps the sum under 595 ps with margin.

=========================================== ===========
Segment                                     SS budget
=========================================== ===========
Port buffer and clock multiplexer           50 ps
Top route to a lane's core_clk pin          270 ps
Inside a lane                               250 ps
Total                                       570 ps
=========================================== ===========

The top's registers hang on an H-tree of equal arms over their bounding box
(flow/register_tree.tcl), built ahead of the tree builder: the box is halved
along its longer side until a region is at most 45 um on a side, each region
has a tap at its centre, and the builder builds only the short trees below the
taps, the gated nets and the other clocks. The taps are then matched to each
other with small delay buffers, and the register tree's feed and the corridor
trunk are matched to each other at the corridor's middle. The builder's own
tree, which splits the registers into regions of equal count, left the sparse
registers along the corridor on leaves 200 to 300 um from their branch point.

In shift mode ``scan_clk`` reaches a lane twice: through the root multiplexer
and the corridor trunk at its ``core_clk`` pin, and directly at its
``scan_clk`` pin, which drives its link tree. The lane's own sign-off times
both pins at one arrival. The ``scan_clk`` pins therefore hang on a second
trunk of the same shape in the corridor, fed by a carry from the ``scan_clk``
port, and delay buffers at its split bring their mean arrival to that of the
``core_clk`` pins in shift mode.

The ``axi_clk`` tree is matched to ``core_clk`` at the registers that exchange
data. Each ``rx_fclk`` tree is local to its lane, with the ten capture flops on
a buffer of their own at the root, ahead of the balanced tree, so that data
minus clock arrival differs by at most 40 ps across a lane's five inputs. The
capture flops and their input buffers sit beside the link pins at the west
edge, and the root multiplexer (``rx_fclk`` or, in shift, ``scan_clk``) beside
the ``rx_fclk`` pin, driving the early buffer and one buffer towards the tree;
the ``scan_clk`` leg to it crosses the lane on repeaters (flow/pre_cts.tcl,
flow/post_cts.tcl). Every link input then takes the same path to its flop,
with no delay cell on it. The ``tx_fclk`` divider and output flops sit
beside the east pins on a tap up to about 80 ps earlier than the mean, because
the divider at the full insertion delay plus its clock-to-output and port
driver would exceed the 714 ps limit at the ``tx_fclk`` pin. The output pins
are matched within 60 ps. SRAM clock pins join the register tree.

Verification
============

The bit-exact Python model (model/bf_model.py) follows this specification. The
self-checking SystemVerilog testbench (tb/) drives eight link models with
random lane offsets up to 8 UI and random clock phases, an AXI4-Lite master
and a link receiver, and compares gates and dumps with the model's expected
words in tests/cases/. Its runs are listed in tb/README.md.
