=============================================
Anianiau-BF receive beamformer: design review
=============================================

.. sectnum::

Result
======

The plan was reviewed before design work by reviewers who were given only the
requirements and the plan. Each finding below is a case that fails in the
plan as first written, with its severity, the fix now in doc/plan.rst and the
test or run that covers it. Bench runs are named as in tb/README.md
(``+test=NAME``).

Findings of the first review
============================

The first review found the twelve cases below.

==== =========================================================== ======== ============================================== ===========================================
#    Failing case                                                Severity Fix                                            Covered by
==== =========================================================== ======== ============================================== ===========================================
R1   Lane 3 arrives 8 UI ahead of lane 0 and locks last. A flush  serious  Frame marks each profile's first snapshot.    bench r1_early_lane_last
     at the all-ready condition acts before lane 0's pointer              Alignment discards until every lane holds a
     for the same row is seen, so lane 3 pairs snapshot k+1               marked row and releases those together.
     with the others' k.
R2   A release per snapshot resolves a cycle late when the       serious  Releases follow a free-running 68-cycle count  bench latency_resets (goals
     latest pointer changes near a core edge, and its gate                after alignment. The divider is phased at the  bench_max_latency_cycles and
     waits a further cycle for the beat grid: latencies L to L+2.         first release.                                 latency_spread_cycles)
R3   rx_fclk_3 stops for 31 snapshots. Its lock flag stays set,  serious  At each release every lane must be ready with  bench r3_link_stop
     the other lanes overwrite unread rows and a release goes             agreeing flags. Lock loss, eb_error or a
     out 15 snapshots misaligned.                                         pointer stalled 136 cycles ends the alignment.
R4   A lag-0 product of 16-bit operands reaches 2^31 alone and   serious  Products are shifted by LAG_OUT_SHIFT and      bench r4_saturation (saturate and
     a word wraps inside the shortest integration.                        added with saturation, with a sticky flag.     long_integration cases)
                                                                          The longest integration per shift is tabled.
R5   A core clock trunk fed from the north end puts lane 7 160   serious  Corridor fed at mid-height with equal branches; flat clock report after clock tree
     to 250 ps behind lane 0 at SS.                                       insertion delay split restated (plan,          synthesis, SS and FF (not run yet)
                                                                          section 10).
R6   An 8-profile integration counted through the dump's pause   serious  Profiles count from the integration's start;   bench r6_r7_back_to_back
     ends where it starts and dumps nothing new, or ends while            an integration starts only after the previous
     the previous dump still runs.                                        dump has read its last word; INTEGRATION >= 1.
R7   Gate 31's lag work lands up to 1,030 cycles into the next   serious  Every gate is tagged at closing; the lag unit  bench r6_r7_back_to_back (last gate
     profile and is dropped, misfiled or collides with the dump.          accumulates by tag; the dump starts after the  slot of a short profile)
                                                                          last tagged write.
R8   A lane's link reset 100 cycles into gate n restarts a gate  serious  A restarted gate takes the half of the gate    bench r8_lane_reset_restart
     in half B, which overwrites gate n-1 while it drains.                that was abandoned.
R9   The divider at 595 ps plus clock-to-output and port driver  minor    Divider and output flops on an early tap       clock report of tx_fclk insertion and
     reaches about 740 ps at the tx_fclk pin, over 714 ps.                beside the east pins.                          output skew on the routed top (not run yet)
R10  With 24 rows the Gray pointer wraps by changing three bits  minor    EB_DEPTH takes only 8, 16 or 32.               elaboration check in bf_lane, seen to fail
     and a sample can read row 8, 16 or 31.                                                                              for 24
R11  A write to lane 5's subarray 3 needs six address bits on a  minor    One cfg_valid per lane; each lane returns its  bench registers
     four-bit bus, all lanes take it and nothing reads back.              addressed register; core reset gives unity.
R12  A core reset one cycle into a high phase of tx_fclk ends    minor    The divider's reset acts only while its output bench resets (core reset at each divider
     the pulse after 941 ps with no hold time.                            is low; output flops reset a cycle later.      phase)
==== =========================================================== ======== ============================================== ===========================================

Findings of the second review
=============================

A second reading of the plan found the five cases below.

==== =========================================================== ======== ============================================== ===========================================
#    Failing case                                                Severity Fix                                            Covered by
==== =========================================================== ======== ============================================== ===========================================
S1   The slip puts a snapshot's last UI on either edge. With the serious  Rising-edge and falling-edge copies of the     bench latency_resets (random slips and
     pointer on rising edges only, the time to the pointer                pointer; the slip selects the copy that        phases; the link models shift the first UI
     advance is 1 ns or 2 ns, so latency spans about two                  advances one UI after the last capture.        between edges)
     cycles across resets.
S2   Lane 7's link is reset two rows before marker p. The other  serious  Rows are discarded while any lane is unlocked. bench case2_marker_lockup
     lanes hold p while lane 7 relocks after it, their buffers            A buffer that fills while seeking empties all
     fill and eb_error repeats with no way out.                           buffers and waits for the next marker.
S3   Accumulators are never cleared, so after a lost alignment   serious  One written flag per gate slot, cleared at     bench case4_loss_in_last_profile and the
     or a core reset a dump carries old sums.                             reset and at integration start. A first pass   dump checks of every run
                                                                          writes; unwritten slots dump as 0.
S4   Alignment lost in an integration's last profile: the dump   serious  Every started profile counts, also one cut     bench case4_loss_in_last_profile
     waits for a last write that never comes, and accumulation            short; the integration ends there and dumps
     waits for the dump, so no dump appears again.                        once closed gates have drained.
S5   The core_clk insertion split of 50 + 250 + 300 ps is 600 ps serious  Lane share reduced to 250 ps and the top      flat clock report after clock tree
     against 595 ps, and the 408 um route takes up to 270 ps.             route given 270 ps, 570 ps in all (plan,       synthesis, SS and FF (not run yet)
                                                                          section 10).
==== =========================================================== ======== ============================================== ===========================================

Open points
===========

The clock-tree findings R5, R9 and S5 are covered by reports that need the
routed database, which does not exist yet. R7 is run with a short profile, so
the last gate slot tested is that profile's last slot and not slot 31, because
a 32-gate profile and its dump take about a million core cycles, far more
than the bench's time budget allows.
