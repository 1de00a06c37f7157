=============================================
Anianiau-BF receive beamformer: design review
=============================================

.. sectnum::

Result
======

The plan was reviewed before design work against the requirements and the
plan alone. Each finding below is a case that fails in the
plan as first written, with its severity, the fix now in the plan and the
test or run that covers it. Bench runs are named as in the testbench's run
table (Anianiau-BF top-level testbench, section 4) (``+test=NAME``).

Findings of the first review
============================

The first review found the twelve cases below.

=== ==================================================== ======== ============================================ ========================================
#   Failing case                                         Severity Fix                                          Covered by
=== ==================================================== ======== ============================================ ========================================
R1  Lane 3 arrives 8 UI ahead of lane 0 and locks last.  serious  Frame marks each profile's first snapshot.   bench r1_early_lane_last
    A flush at the all-ready condition acts before lane           Alignment discards until every lane holds a
    0's pointer for the same row is seen, so lane 3               marked row and releases those together.
    pairs snapshot k+1 with the others' k.
R2  A release per snapshot resolves a cycle late when    serious  Releases follow a free-running 68-cycle      bench latency_resets (goals
    the latest pointer changes near a core edge, and its          count after alignment. The divider is phased bench_max_latency_cycles and
    gate waits a further cycle for the beat grid:                 at the first release.                        latency_spread_cycles)
    latencies L to L+2.
R3  rx_fclk_3 stops for 31 snapshots. Its lock flag      serious  At each release every lane must be ready     bench r3_link_stop
    stays set, the other lanes overwrite unread rows and          with agreeing flags. Lock loss, eb_error or
    a release goes out 15 snapshots misaligned.                   a pointer stalled 102 cycles ends the
                                                                  alignment.
R4  A lag-0 product of 16-bit operands reaches 2^31      serious  Products are shifted by LAG_OUT_SHIFT and    bench r4_saturation (saturate and
    alone and a word wraps inside the shortest                    added with saturation, with a sticky flag.   long_integration cases)
    integration.                                                  The longest integration per shift is tabled.
R5  A core clock trunk fed from the north end puts lane  serious  Corridor fed at mid-height with equal        flat clock report after clock tree
    7 160 to 250 ps behind lane 0 at SS.                          branches; insertion delay split restated     synthesis, SS and FF (not run yet)
                                                                  (plan, section 10).
R6  An 8-profile integration counted through the dump's  serious  Profiles count from the integration's start; bench r6_r7_back_to_back
    pause ends where it starts and dumps nothing new, or          an integration starts only after the
    ends while the previous dump still runs.                      previous dump has read its last word;
                                                                  INTEGRATION >= 1.
R7  Gate 31's lag work lands up to 1,030 cycles into the serious  Every gate is tagged at closing; the lag     bench r6_r7_back_to_back (last gate slot
    next profile and is dropped, misfiled or collides             unit accumulates by tag; the dump starts     of a short profile)
    with the dump.                                                after the last tagged write.
R8  A lane's link reset 100 cycles into gate n restarts  serious  A restarted gate takes the half of the gate  bench r8_lane_reset_restart
    a gate in half B, which overwrites gate n-1 while it          that was abandoned.
    drains.
R9  The divider at 595 ps plus clock-to-output and port  minor    Divider and output flops on an early tap     clock report of tx_fclk insertion and
    driver reaches about 740 ps at the tx_fclk pin, over          beside the east pins.                        output skew on the routed top (not run
    714 ps.                                                                                                    yet)
R10 With 24 rows the Gray pointer wraps by changing      minor    EB_DEPTH takes only 8, 16 or 32.             elaboration check in bf_lane, seen to
    three bits and a sample can read row 8, 16 or 31.                                                          fail for 24
R11 A write to lane 5's subarray 3 needs six address     minor    One cfg_valid per lane; each lane returns    bench registers
    bits on a four-bit bus, all lanes take it and                 its addressed register; core reset gives
    nothing reads back.                                           unity.
R12 A core reset one cycle into a high phase of tx_fclk  minor    The divider's reset acts only while its      bench resets (core reset at each divider
    ends the pulse after 941 ps with no hold time.                output is low; output flops reset a cycle    phase)
                                                                  later.
=== ==================================================== ======== ============================================ ========================================

Findings of the second review
=============================

A second reading of the plan found the five cases below.

== ==================================================== ======== ============================================ ========================================
#  Failing case                                         Severity Fix                                          Covered by
== ==================================================== ======== ============================================ ========================================
S1 The slip puts a snapshot's last UI on either edge.   serious  Rising-edge and falling-edge copies of the   bench latency_resets (random slips and
   With the pointer on rising edges only, the time to            pointer; the slip selects the copy that      phases; the link models shift the first
   the pointer advance is 1 ns or 2 ns, so latency               advances 4 UI after the last capture.        UI between edges)
   spans about two cycles across resets.
S2 Lane 7's link is reset two rows before marker p. The serious  Rows are discarded while any lane is         bench case2_marker_lockup
   other lanes hold p while lane 7 relocks after it,             unlocked. A buffer that fills while seeking
   their buffers fill and eb_error repeats with no way           empties all buffers and waits for the next
   out.                                                          marker.
S3 Accumulators are never cleared, so after a lost      serious  One written flag per gate slot, cleared at   bench case4_loss_in_last_profile and the
   alignment or a core reset a dump carries old sums.            reset and at integration start. A first pass dump checks of every run
                                                                 writes; unwritten slots dump as 0.
S4 Alignment lost in an integration's last profile: the serious  Every started profile counts, also one cut   bench case4_loss_in_last_profile
   dump waits for a last write that never comes, and             short; the integration ends there and dumps
   accumulation waits for the dump, so no dump appears           once closed gates have drained.
   again.
S5 The core_clk insertion split of 50 + 250 + 300 ps is serious  Lane share reduced to 250 ps and the top     lat clock report after clock tree
   600 ps against 595 ps, and the 408 um route takes up          f route given 270 ps, 570 ps in all (plan,   synthesis, SS and FF (not run yet)
   to 270 ps.                                                    section 10).
== ==================================================== ======== ============================================ ========================================

Open points
===========

The clock-tree findings R5, R9 and S5 are covered by the project's flat
checks on a routed top (checks/). Of S5, the lane's own part is measured:
its tree reaches its flops at 108 to 242 ps at SS, within the 250 ps share
(run lane-cts-10). The routed top of run top-route-15, built before the
corridor trunk, read 735.4 ps of flat core_clk insertion and 446.6 ps of skew.
The top of run top-eco-21 has the corridor trunk (eight lane pins within
0.9 ps) and an equal-arm H-tree over its registers. Routed, with the lane of
run lane-eco-20, it reads 614.1 ps of flat core_clk insertion at the lanes'
latest flops. The lanes' flops span 555.3 to 614.1 ps and the top's latest
register is at 583.2 ps; the skew figure of 311.9 ps also counts the tx_fclk
divider on its early tap (302.2 ps). The per-lane capture skew in that run is 173.6 ps at SS against
its 40 ps target. Its cause is traced in run lane-cts-22: the root multiplexer
sat 45 um from rx_fclk as an AO21x1 (capture clock 180.6 ps at SS), the frame
flops 75 um from their pin, and the shift repair padded the link inputs
unequally. With the flops and the multiplexer beside the pins, that run's
clock tree reads a capture clock of 84.3 ps and 2.2 ps of spread over a
lane's flops. Routed (lane-eco-24, under the top of run top-fix-26), the
per-lane capture skew reads 110.9 to 112.7 ps at SS, still open; what is left
of the spread was not traced. R7 is run with a short profile, so
the last gate slot tested is that profile's last slot and not slot 31, because
a 32-gate profile and its dump take about a million core cycles, far more
than the bench's time budget allows.
