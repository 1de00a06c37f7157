# Anianiau-BF top-level testbench

The testbench `bf_tb` drives `bf_top` as `dut` through its ports only. Eight link models send the digitizer streams, an AXI4-Lite master programs the registers, and a receiver decodes the output link. Every gate packet and every dump is compared with the reference model's words in `tests/cases/`, and the latency and the snapshot rate are measured. The bench also holds twelve standalone copies of `bf_lane`, which one more link model feeds and which are checked at their own ports in `lane_reader_reset` alone. The bench was written from the specification, without reference to the RTL.

## 1. Files

The bench holds one module per file.

| File | Module | Function |
|---|---|---|
| `bf_tb.sv` | `bf_tb` | clocks, resets, register access, the standalone lanes and the runs |
| `bf_link_driver.sv` | `bf_link_driver` | one digitizer link (`rx_fclk`, `rx_frame`, `rx_data`) |
| `bf_axi_master.sv` | `bf_axi_master` | AXI4-Lite transfers and response checks |
| `bf_link_receiver.sv` | `bf_link_receiver` | output link checks, packet decoding, gate, dump and latency checks |

## 2. Running

Verilator builds the bench with `--binary --timing`, and each run is started from the project root. The bench needs a time precision of 1 fs, because the link clocks run at exactly 68/32 of the core period.

```
verilator --binary --timing --timescale 1ns/1fs --top-module bf_tb -Mdir build/bench/obj -o sim \
  tb/*.sv rtl/common/*.sv rtl/models/*.sv rtl/lane/*.sv rtl/top/*.sv CLOCK_GATE_MODEL
build/bench/obj/sim +test=workload +period_ns=0.9412
```

The sign-off flow builds the kit's clock-gate cell from Liberty. A standalone build needs a simulation model of `ICGx1_ASAP7_75t_R` in its place (`CLOCK_GATE_MODEL` above).

The plusargs are listed below.

| Plusarg | Default | Meaning |
|---|---|---|
| `+test=NAME` | `workload` | the run (section 4) |
| `+period_ns=P` | 0.9412 | `core_clk` period in ns, from which every other clock is derived |

A passing run ends with `BENCH PASS`. Each error prints a line starting with `BENCH FAIL`, and a failing run ends with a `BENCH FAIL` count. A run stops after 30 errors, and a watchdog ends it after 30 to 80 us of simulated time, about twice the run's length, so that a run that hangs (a mutant's, say) costs little.

## 3. Stimulus and checks

The clocks are derived from `+period_ns` as follows.

| Clock | Period | Phase |
|---|---|---|
| `core_clk` | P | reference |
| `axi_clk` | 2 P | rises with every other rising edge of `core_clk`, in the same time step |
| `rx_fclk_N` | 68/32 P | random per lane, drawn again at the resets that a run applies |
| `scan_clk` | 10 ns | free running, with `test_mode` and `scan_en` held low |
| `core_clk` of the standalone lanes | P | rises with `core_clk` in `lane_reader_reset`, held low in every other run |
| `rx_fclk` of the standalone lanes | 68/32 P | one random phase shared by the twelve lanes, started in `lane_reader_reset` only |

Each link model sends profile after profile from profile index 0, with 32 x G snapshots in each and the 16-UI marker on the first. The samples follow the stimulus formula with the case file's seed. Data and frame change between link clock edges, on the `core_clk` edge nearest the middle of the UI, so at least 0.26 UI from either link edge. Each lane's arrival is delayed by a random time of up to 7 UI on top of its clock phase, so the lanes arrive within 8 UI of each other and a snapshot may start on either edge. When RUN is set, the streams move to a timeline whose next marker is 8 snapshots away, so that alignment follows quickly. A run can also hold one lane's frame pin high for a chosen number of UI in one chosen snapshot, or take a chosen number of UI out of one lane's clock from a chosen UI of one snapshot while data and frame keep their schedule. With an even number of UI the clock resumes on its old grid.

The bench drives and reads the design at its ports only. A run that must time a register write against a row release counts from the latest lane's capture of the snapshot's last UI, which the link models report and the latency check also uses. Within an alignment the release follows that capture by a fixed number of cycles. A lane's `link_locked` is seen in STATUS.LOCKED, and a run that looks for a short change reads STATUS back to back.

The receiver applies the checks below in every run.

| Check | Rule |
|---|---|
| Clock | Every `tx_fclk` phase lasts at least 2 core cycles, and at most 3 outside a core reset. `tx_fclk` does not rise later than 8 cycles into a core reset. |
| Data window | `tx_data` never changes within one core cycle of a `tx_fclk` edge, nor later than 8 cycles into a core reset. |
| Framing | Idle beats are 0, and packets start with type 0xA or 0xD. Beats in the first 8 cycles of a core reset are not decoded, because the design synchronizes `core_rst_n` and a packet that a reset of a cycle or less cuts can still send a few beats after the pin has risen. |
| Gate header | Reserved bits are 0. The gate number is below G and equals the gate that the links closed last. Profiles and gates follow in order. In runs without link disturbances the first packet after a core reset is gate 0 of profile 0. |
| Gate words | The profile index is found by matching the Q candidates and is then followed, and it must agree with the links' timeline. Every beam word equals the case file's. While a run makes SHIFTS alternate from one gate packet to the next, all 64 words of a packet must instead fit one of the two OUT_SHIFT values written. A word fits a shift when its I and Q at that shift and the case file's I and Q at the case's OUT_SHIFT can come from the same gate sums. |
| Dump packets | Each packet holds 1 to 70 words, the stream runs from word 0 without gaps, and integration numbers are consecutive. |
| Dump words | The words equal the lag products that the bench forms from the received gate words with the specified lag, shift, saturation and written-flag rules. Where the integration covers complete and unchanged profiles, they also equal the case file's dump. |
| Integration start | An integration starts at the first profile after a core reset. Otherwise it starts at the first profile that began after the previous dump's last read, which is at most 1250 cycles before the dump's end, or at the profile after it. |
| Latency | At most 72 core cycles, and varying by at most 1 within a run. |

The bench can form the lag products from the beam words because OUT_SHIFT equals LAG_IN_SHIFT in every case file and in every SHIFTS value that a run writes. The products of a gate are shifted by the LAG_OUT_SHIFT that was written together with the OUT_SHIFT of its words. In a run with link disturbances, an integration that was cut short before any of its gates was sent has no gate to form products from, so its dump must then be all zero.

A gate whose first snapshot was not captured on every lane, because a link clock stopped or lost UIs, is compared like any other.

The latency of a gate is floor((t_beat - t_capture) / P). Here t_capture is the link clock edge that samples the last UI of the gate's last snapshot on the latest lane, and t_beat is the `tx_fclk` edge at which the first nibble of the gate's header is sampled.

## 4. Runs

The runs are listed below with the case file that each one uses. Sign-off allows twelve runs at each level. The top's list (`design.json`) holds every run but `lane_reader_reset`, and the lane's (`designs/bf_lane.json`) every run but `dump_nine_gates`.

| Run | Case | What it checks |
|---|---|---|
| `workload` | workload | Sustained traffic with G = 1 from the first profile until the first integration, of two profiles, has been dumped between the gate packets and compared with the case file: nine gate packets, whose spacing gives the snapshot rate over 256 snapshots. STATUS, GATE_COUNT and DUMP_COUNT are checked while waiting. |
| `latency_resets` | basic | Six core resets, each 20 to 420 cycles after a gate packet, in the dump packet that follows it, and each with new phases (one per lane), offsets and slips, after which the streams restart 8 snapshots before a marker. In two of them the link edge at which the row pointer advances lies within 5 ps of a core edge, with 3 ps of jitter. The latency range is printed for each reset. |
| `r1_early_lane_last` | basic | Lanes 3 and 6 arrive 8 UI ahead of the others. Lane 3 leaves its link reset about 4 snapshots before a marker (131/32 at the first trial), in steps of 1/32 snapshot, until it has once caught and once missed the marker, so that it locks last and at the marker. The alignment of the last trial stays. Lane 6 is then relocked 72 UI ahead of the others. It holds its next row at every release, so its LANE_STATUS occupancy must read 1 or 2, and both, at every even core cycle of a snapshot. RUN is then cleared, every link moves one core cycle later and RUN is set again. ALIGN_LOST must stay clear, and the occupancy reads are repeated at the odd core cycles. |
| `r3_link_stop` | basic | `rx_fclk_3` stops for 31 snapshots, inside the last snapshot of the first gate of the alignment. The lane is still locked at that gate's last release but has no row, so the alignment must end there and the gate must not be sent. The lane must unlock, ALIGNED must drop and ALIGN_LOST must be set, no gate may be misaligned, and alignment must return. Once it has, `rx_fclk_0` loses 64 UI from a random UI of 20 to 56 of the next marker snapshot, with data and frame on their schedule. STATUS, read back to back for three snapshots, must show lane 0 unlocked at least once, and ALIGN_LOST must be set without PROFILE_ERROR. The alignment must not return before the next marker and must return at it, and no gate may be sent from the row that mixes two snapshots. |
| `r4_saturation` | saturate, long_integration | The full-scale tone saturates the lag accumulators and sets LAG_SATURATED. After a core reset, seven profiles at LAG_OUT_SHIFT 3 must not. Both results lie in word 0, so each dump is compared with the case file and the lag products up to the end of its first packet, and the run moves on. |
| `r6_r7_back_to_back` | basic | With INTEGRATION = 1, two consecutive integrations are dumped and compared with the case file. The first dump goes out between gate packets while profiles pass. With G = 1 the only gate slot is also the profile's last. SHIFTS is written in every gate packet from the first dump on, each write at another of the 16 cycles of a beam word. The first four packets take seven writes each, between the case's value and 0x0002_0909 (OUT_SHIFT and LAG_IN_SHIFT 9, LAG_OUT_SHIFT 2), so the packets alternate between OUT_SHIFT 7 and 9. Each must fit one of them in all 64 words, and both values must be seen. Their gates fall between the two integrations. Every later packet takes six writes that end on the case's value, so the second integration's gate, whose SHIFTS changes while it is formatted, must still give the case file's words and dump. Once the second dump has begun, STATUS is checked and RUN is cleared, so the rest of that dump goes out at the full link rate. STATUS must then show no alignment and no sticky error bit (clearing RUN sets no ALIGN_LOST), DUMP_COUNT must count both dumps, and both dumps must have been compared with the case file. |
| `r8_lane_reset_restart` | two_gates | A link reset lands early in gate n while gate n-1 is on the link, once for each gate slot, the first time on the first gate packet of the alignment. The draining packet must match, and PROFILE_ERROR must stay clear. A link reset then lands at the release of the last snapshot of the first gate of an alignment, with a new alignment for every trial. A binary search with lane 4 over the start of the CONTROL write, from -2 to 6 cycles after the latest lane's capture of that snapshot, finds the first start at which the gate is still sent. Lane 4 is then reset one and two cycles later, and lane 0 one cycle earlier and at that start. A gate that is sent must be right, lane 0 must give the same outcome as lane 4, and ALIGN_LOST must be set after every trial. Where the next start needs the other `axi_clk` phase, the streams move by one core cycle. |
| `registers` | basic | ID, reset values, reserved addresses and the field rules of GATES, INTEGRATION, SHIFTS and CONTROL. A write and a read of one address in the same cycle, and write address and data in different cycles in both orders. One lane's coefficient against the others, and unity after a core reset alone. LANE_STATUS with its slip bit, a phase write during traffic (beam 10 turned by 180 degrees in the first gate of the alignment and checked on the second, then turned back) and the write-1-to-clear rule of STATUS after a link reset. The first gate after that realignment must show beam 10 turned back. |
| `resets` | basic | A core reset alone in mid-traffic, in the dump packet after the first gate packet, with SLVERR and no effect on core-side registers during it and an access in the first cycle after it. A core reset at each of the four phases of the `tx_fclk` divider, while the links realign, and then a gate. Twelve core resets of a quarter cycle between rising edges, of one cycle and of two, each with all lanes locked, and STATUS read back to back from a read issued between one cycle before and two cycles after the cycle in which `core_rst_n` rises. Every read answered OKAY must show no lane locked, no lane may show locked within 180 cycles of the reset, and a lane that has relocked must stay locked. An AXI reset alone with a read in flight, and one with requests offered before its first edge, each followed by an access in the first cycle after it. The first falls in the gate packet after the short resets, and SHIFTS is written again while that packet drains, so the packet must still equal the case file's at the case's OUT_SHIFT. One lane's link reset alone. |
| `case2_marker_lockup` | basic | Lane 7's link is reset 2 snapshots before the first marker after RUN and then, in traffic, 5 snapshots before a marker, which the other lanes keep. Alignment must return. Lane 5 then sends a marker whose frame is 17 UI wide. Two snapshots later the lane must be unlocked, ALIGNED clear and ALIGN_LOST set, and alignment must return at the next marker. |
| `case4_loss_in_last_profile` | basic | With INTEGRATION = 1, alignment is lost before the only gate of the integration after the first dump closes. That integration must still be dumped, and its dump must be all zero, although the accumulators still hold the first integration's sums. RUN is cleared once the first dump has begun, so that it goes out at the full link rate, and set again after it, so that the next integration starts at the first marker of a new alignment. Lane 2 then loses the alignment 10 snapshots into that integration and is held in its link reset until the second dump has been received, so that dump must come out with no further gate. Alignment must then return. |
| `dump_nine_gates` | nine_gates | The links send profiles of nine gates of random beams with GATES = 9 and INTEGRATION = 1, so the dump order crosses gate 8 in every beam and lags 1 to 3 are formed from random words. The first dump is compared with the case file and the lag products of profile 0 once it has passed beam 0 (80 words or more, 140 in practice), and the run ends there. |
| `lane_reader_reset` | basic | The twelve standalone lanes take resets in rounds, each lane locked with rows in its buffer and without a release for at least two snapshots. In each round c0 is the edge that first samples the reset, and its phase is counted from the core cycle of the capture of a snapshot's last UI. Core resets of one and two cycles at phases 2 to 19 take one release at c0+1, c0+2 or c0+3. These phases cover the row that the link domain finishes about 9 cycles after the capture and every position of the link edges against the core edges, which repeats every 17 cycles. Link resets of one to three cycles take one release at c0+5 to c0+8, in all twelve pairs at each of the 68 phases, and two further rounds put the release at c0+3 and at c0+4. Only the releases at c0+3 may be served, with `row_valid` high for exactly the 8 cycles from 17 cycles after the release. `link_locked` must be low from c0+1 for 180 cycles. `row_ready` must be low from c0+2 after a core reset and from c0+6 after a link reset, until the lane has shown `link_locked` again and a snapshot captured after that has been written. Every lane also takes one release that must be served after its first lock and one after the last round. |

## 5. Figures

Each run prints the figures below.

| Line | Run | Meaning |
|---|---|---|
| `FIGURE latency_cycles N` | every run that receives gates | the largest latency measured in the run |
| `FIGURE snapshot_cycles X` | `workload` | mean core cycles per snapshot through the top, from the spacing of gate packets |
| `FIGURE cycles N` | every run | core cycles simulated |

Sign-off's coverage check counts all runs together and asks for 90% of lines and of branches at each level. It gave the figures below with `signoff run signoff/bf_top.toml --only lock,design,bench,mutants,coverage -j 3`, and the same with `signoff/bf_lane.toml` for the lane, on this revision of the bench and the RTL.

| Level | Lines | Branches | Not reached |
|---|---|---|---|
| top | 99.0% (1249 of 1261) | 97.4% (452 of 464) | positive saturation of a corrected sample and of a beam word, negative saturation of a lag accumulator, scan clock selection, AXI wait states, default items, the idle branch of the gate counter's `accept` and RUN cleared while the release unit flushes |
| lane | 98.8% (331 of 335) | 96.8% (91 of 94) | positive saturation of a corrected sample, scan clock selection |

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic. The same two commands gave the figures below. Two mutants of the lane's draw fell in the reader's new `link_stale` term. `running_sync` inverted where it clears `link_stale` (`bf_lane_reader.sv:115`) was caught by `lane_reader_reset` alone, and `link_reset_late` inverted in the follow condition (line 118) by `r1_early_lane_last`. The survivors are listed in section 6.

| Level | All modules | Control logic |
|---|---|---|
| top | 28 of 30 caught, 1 proved equivalent | 18 of 20 caught |
| lane | 30 of 30 caught, 1 proved equivalent | 18 of 20 caught |

## 6. Known weaknesses

The runs need about 305,000 core cycles together at the top and 317,000 at the lane, which runs `lane_reader_reset` (38,700 cycles) instead of `dump_nine_gates`. With sign-off's build the whole design simulates at about 18 us of circuit time per CPU second. Sign-off's bench check asks for at most 40 s of CPU for all runs together. On this revision it reported the runs' CPU time, the figure `rtl_simulation_s`, as 24.1 s at the top and 18.8 s at the lane (`signoff run signoff/bf_top.toml --only lock,design,bench,mutants,coverage -j 3`, and the same for `signoff/bf_lane.toml`), at a machine load of about 5 to 16 on 15 cores, where the previous revision gave 15.9 s and 12.2 s at a load of about 12. The new run (1.7 s at the lane) and the 6% that the standalone lanes add to every other run, shown below, explain about 2.5 s of the difference at the lane and 1 s at the top, and the rest is load. Its build compiles the largest generated file without optimization and the rest at -O1. The earlier records of this section, 85 s at the top and 101 s at the lane before the changes below, then 107 s and 110 s, and 56 s and 52 s after them, were measured before that figure was reported and were not repeated.

Almost all of the time goes into the design itself, whatever the bench does. A profile of `r3_link_stop` gave 87% of the instructions to the lanes' RTL, most of it the elastic buffer's 128-way read multiplexer, which every lane evaluates on every `core_clk` edge, 10% to the simulator's scheduling and under 1% to the bench's own processes. The cost is therefore about a fixed amount per core cycle plus a smaller amount per time step, and only the number of core cycles and of time steps can be cut from the bench. Most of the cycles go into dumps, because the link carries one dump packet of at most 70 words per gate period, so a dump takes 8 gate periods at G = 1 (17,400 cycles), and into the 2,800 cycles from RUN to the first gate packet, which every run spends once and some runs several times.

The changes below cut the time. Every check of the bench is still made, in the same runs or, for lags 1 to 3 of random beams, in `dump_nine_gates`. What the runs give up is listed after the tables.

| Change | Effect |
|---|---|
| Data and frame change on the `core_clk` edge nearest the middle of the UI, not halfway between link edges | 15% fewer instructions per core cycle, by removing a time step per UI and lane |
| Runs shortened where a wait served no check (table below) | 30% fewer core cycles |
| Watchdogs of about twice each run's length, 30 to 70 us instead of 100 to 250 us | no effect on passing runs, shorter hangs under mutants |

| Run | Change | Core cycles before | Core cycles after |
|---|---|---|---|
| `workload` | one gate per profile, and the run ends with the first dump (the second integration's start is checked by `r6_r7_back_to_back`) | 86,659 | 23,229 |
| `latency_resets` | each reset 20 to 420 cycles after the gate packet instead of 300 to 900 | 31,325 | 29,467 |
| `r1_early_lane_last` | first trial at 131/32 instead of 130/32, and no further relock of lane 3 after the last trial | 32,079 | 21,181 |
| `r3_link_stop` | the clock stops in the first gate of the alignment | 13,501 | 11,325 |
| `r4_saturation` | none | 24,011 | 24,011 |
| `r6_r7_back_to_back` | RUN cleared once the second dump has begun, so that the rest goes out at the full link rate | 39,969 | 33,761 |
| `r8_lane_reset_restart` | the first trial on the first gate packet | 22,833 | 18,483 |
| `registers` | the phase write in the first gate, and the restored beam checked on the gate after the link reset | 19,597 | 13,067 |
| `resets` | the core reset alone early enough for the next marker, and one wait for alignment after it and the divider-phase resets | 22,095 | 17,743 |
| `case2_marker_lockup` | the first trial in the first alignment | 19,043 | 14,691 |
| `case4_loss_in_last_profile` | both dumps without gate packets around them (RUN cleared, then lane 2 held in its link reset) | 35,765 | 25,669 |
| `dump_nine_gates` | random beams instead of the tone (slightly longer, and lags 1 to 3 of random words) | 25,489 | 26,129 |
| all runs | | 372,366 | 258,756 |

The CPU times below come from sign-off's bench check, each run with its own output folder, on a machine that ran layout jobs throughout (a load of about 7 to 22 on 15 cores). The figures before the changes are from `--only bench`, and those after from a run with coverage and mutants.

| Measurement | Before | After |
|---|---|---|
| sign-off bench check, top (12 runs) | 107.1 s | 56 s |
| sign-off bench check, lane (11 runs) | 110.4 s | 52 s |
| Verilator build of the top's bench (conversion, then C++ at 4 jobs; not counted in the 40 s) | 15 s and 108 s | 13 s and 97 s |

The runs give up the following. `workload` compares one dump, of one gate per profile, where it compared two dumps of two gates per profile: lag 1 of random beams is now compared on beam 0 and the start of beam 1 of `dump_nine_gates` (with lags 2 and 3, which no run compared on random beams before) instead of on all 64 beams, and the start of an integration after a dump is checked at G = 1 only, by `r6_r7_back_to_back` and the disturbed runs. `r6_r7_back_to_back` and `case4_loss_in_last_profile` send part of their dumps with no gate packets around them, which the scheduler's sizing against the next gate packet does not act on; that sizing is still exercised by every other dump. Coverage and mutant figures at both levels did not change with the shortening.

Most of what is left goes into the dumps that checks need, the nine gates of `dump_nine_gates`, the seven profiles of `r4_saturation`, the six resets of `latency_resets` with a phase per lane, and a first gate in every run. Further cuts would take out or weaken a check: `r4_saturation` with three profiles at LAG_OUT_SHIFT 2 instead of seven at 3 would save about 8,700 cycles. One phase shared by all lanes would save about 20%, but the lanes' link clocks must have independent random phases.

Sign-off allows twelve runs at most, so four checks were added to existing runs rather than as runs of their own. The table below compares the previous revision of the bench with this one on the current RTL. Both were built as sign-off builds the bench and run one process each, six at a time, at a load of about 12 on 15 cores.

| Run | Added check | Core cycles before | Core cycles after |
|---|---|---|---|
| `r3_link_stop` | one-snapshot gap in `rx_fclk_0` | 11,325 | 12,535 |
| `r6_r7_back_to_back` | SHIFTS writes in gate packets | 33,761 | 33,757 |
| `r8_lane_reset_restart` | seven link resets at a release | 18,483 | 41,807 |
| `resets` | twelve short core resets, SHIFTS across an AXI reset | 17,771 | 26,391 |
| all runs | | 271,512 | 304,662 |
| sum of the runs' wall times, two measurements | | 19.6 s and 19.4 s | 20.0 s and 22.1 s |

The 33,150 added cycles come to about 1.7 s of CPU at sign-off's rate. `r1_early_lane_last` takes 34,277 cycles with either bench on the current RTL, where the shortening table gives 21,181, because lane 3 now locks one cycle later and the run needs four trials instead of two.

The added checks leave the following unchecked.

- The top holds every lane's `core_rst_n` low for at least two cycles, so only the standalone lanes of `lane_reader_reset` take a reset of one cycle, and their `link_locked` is checked in every cycle. At the top, STATUS samples `link_locked` once per read, and the first read of each short reset is issued from one cycle before to two cycles after the reset ends, so a false lock at another time after the reset is seen only by the polling reads, which are about 26 cycles apart.
- The SHIFTS writes step through the 16 cycles of a beam word, so they land between the I and Q halves of a word only where the drain timing puts them. The gates formatted at OUT_SHIFT 9 fall between the two integrations, so a LAG_OUT_SHIFT other than the case's is not compared in a dump. The second integration shows instead that writes while its gate is formatted leave its products at the values taken at its beam 0.
- The link resets at a release use lanes 4 and 0 only, and lane 0 is compared with lane 4 at the first start that keeps the gate and one cycle before it. Over eleven seeds the search window of -2 to 6 cycles after the capture put that start at 2 or 3 cycles.
- The clock gap is taken on lane 0, at one random UI per run.

`lane_reader_reset` was added for the reader of commit df67a6a, which after a short core reset or a link reset could raise `row_ready` again and stream an old row, or eight bins of no snapshot, for a release that it had to ignore. The bench was built as section 2 gives, once with that reader compiled in place of `rtl/lane/bf_lane_reader.sv` and once with the current one, and the run was started with the default seed. With the old reader the run stops after 33 errors, among them:

```
BENCH FAIL lane_reader_reset: lane 6, 1-cycle core reset at phase 5, release at c0+1: row_ready high before the lane relocked and wrote a new row at c0+4 (at 1166.617 ns)
BENCH FAIL lane_reader_reset: lane 8, 1-cycle core reset at phase 5, release at c0+2: row_valid high at c0+19 (at 1180.735 ns)
BENCH FAIL lane_reader_reset: lane 3, 1-cycle link reset at phase 1, release at c0+6: row_valid high at c0+23 (at 5212.836 ns)
```

The two builds gave the results below.

| Reader | Result | Core cycles |
|---|---|---|
| commit df67a6a | BENCH FAIL, stopped after 33 errors in the core resets at phases 5 to 7 and the link resets at phases 1 and 2 | 6,375 |
| current | BENCH PASS, 36 releases served and 936 ignored | 38,805 |

A scratch sweep of the core resets over all 68 phases with six seeds failed the old reader at phases 4 to 7 and, for some phases of the link clock, once in every 17 cycles (7, 24, 41 and 58 in one seed, 1, 18, 35 and 52 in another), which the core rounds cover by spanning 18 phases. The current reader passed that sweep with eight seeds. The standalone lanes have the default EB_DEPTH of 16, because sign-off does not let the bench override a parameter of the design. A scratch copy of the bench with EB_DEPTH 32 gave the same two results.

The standalone lanes' clocks are held low outside `lane_reader_reset`, yet the other runs still pay for them. Under callgrind with sign-off's build, `r3_link_stop` took 4.50 billion instructions against 4.25 billion with the previous bench, and `registers` 4.72 against 4.45 billion, 6% more each, because the simulator tests the twelve lanes' triggers at every time step. Measured CPU times cannot show a difference of that size on a loaded machine. Two bench checks of the lane side by side, of this bench and of the previous one on the same RTL, gave `rtl_simulation_s` 21.9 s and 16.5 s, and single runs differed by up to a factor of two either way (`r3_link_stop` 1.31 s against 0.67 s, `r8_lane_reset_restart` 2.75 s against 3.72 s). Fewer standalone lanes would cost the other runs less, but the run would need more rounds for the same 816 link-reset cases.

`lane_reader_reset` leaves the following unchecked.

- The bins of a served row are not compared with the link's samples, so the run tells a stream from no stream and checks its timing only.
- `row_first`, `row_discard`, `eb_error` and the configuration port of the standalone lanes are not used, and their buffers never hold more than about five rows.
- The boundary rounds place the releases at c0+3 and c0+4 at one random phase per lane in each quarter of a snapshot, not at every phase.

No run checks that STATUS.EB_ERROR or the `eb_error` bit of LANE_STATUS is ever set. Both are only checked to be clear. After the gap of `r3_link_stop` the row that mixes two snapshots can be dropped while the release unit is off, or held until lane 0's buffer fills, which sets EB_ERROR. In the runs of this revision EB_ERROR stayed clear (STATUS 0x000102ff one snapshot before the next marker). A scratch copy of the bench with probes on the lanes' ports showed why: lane 0's `link_locked` returned one cycle after its `row_ready` rose, while the release unit was still off and discarded every ready row, so the mixed row was dropped. The alignment still returned at the next marker and no gate was formed from the row. EB_ERROR is therefore not checked there. The plan gives both outcomes, the row dropped while the release unit is off and the row held until the buffer fills, and no run reaches the second.

Sign-off's mutant runs leave the survivors below, listed with the ones that earlier runs left and that are now caught. Each survivor was examined against the specification and the named lines, and the six that remain change nothing that the top's ports can show. That reasoning rests on passing runs and on reading, not on a formal proof.

| Level | Mutant (line) | Status |
|---|---|---|
| top | `bf_core_access.sv`, `if (core_request)` stuck at 1 in the logic of `phase_write_data` | not observable: the phase table writes only while `phase_request` is high, and the data loaded then is the same |
| top | `bf_beam_path.sv`, `row_start` inverted in the logic of `front_profile` | not observable: the tag is used 13 cycles after `row_start` and changes only at a release, at least 68 cycles apart |
| top | `bf_link_scheduler.sv`, a constant in the `profile_start` branch of `due_stale` | not observable: gate 0 closes 2108 cycles after every released marker and its pending header blocks dumps |
| top | `bf_gate_counter.sv`, `released` stuck at 0 in the logic of `snapshot_slot` | not observable: every column read ends before the next row's write to the same slot |
| top | `bf_release.sv`, `all_ready && flags_agree` stuck at 1 | caught by `r3_link_stop` |
| top | `bf_integration_control.sv`, bit 3 of the dump gate index | caught by `dump_nine_gates` |
| lane | `bf_lane_watchdog.sv:45`, bit 5 of the stall count's increment inverted | caught by `r3_link_stop`, which times out waiting for its first alignment |
| lane | `bf_lane_watchdog.sv:48`, `core_rst_n && !link_reset` stuck at 1 in the logic of `link_locked` | caught by `lane_reader_reset`, where a standalone lane then shows `link_locked` high at c0+1. At the top's ports it is not observable, because the top's core side is still in reset in that cycle after a core reset, and the release it can still send after a link reset is served |
| lane | `bf_lane_reader.sv:140`, bit 0 of the occupancy inverted on a take | caught by `r1_early_lane_last`, where lane 6 reads 0 rows in the cycle after a release |
| lane | `bf_lane_aligner.sv:100`, frame check of pair 8 of a marker stuck at 0 | caught by `case2_marker_lockup` (marker frame of 17 UI) |
| lane | `bf_lane_reader.sv:172`, `read_sample != 3'd7` stuck at 1 in the read select | not observable, because the select then steps once more after sample 7 instead of returning to the head row. That changes only the word read in the idle cycle after a row, which the row FFT never loads into a bin, and every run passes with it across many buffer wraps |
| lane | `bf_lane_buffer.sv:121`, `row_done` stuck at 1 in the gate enable of row 2 | not observable at the top's ports, because row 2 then also loads while it is being assembled. The core side reads that row only after the writer has wrapped onto its head, and the lane then raises `eb_error` before any discard that the changed flag could cause, so the release unit empties every buffer. A trial run outside the bench, with 16 buffer fills and the held marker row in row 2 in one of them, gave the same output with and without the mutant |
