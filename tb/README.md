# Anianiau-BF top-level testbench

The testbench `bf_tb` drives `bf_top` as `dut` through its ports only. Eight link models send the digitizer streams, an AXI4-Lite master programs the registers, and a receiver decodes the output link. Every gate packet and every dump is compared with the reference model's words in `tests/cases/`, and the latency and the snapshot rate are measured. The bench was written from the specification, without reference to the RTL.

## 1. Files

The bench holds one module per file.

| File | Module | Function |
|---|---|---|
| `bf_tb.sv` | `bf_tb` | clocks, resets, register access and the runs |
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

A passing run ends with `BENCH PASS`. Each error prints a line starting with `BENCH FAIL`, and a failing run ends with a `BENCH FAIL` count. A run stops after 30 errors, and a watchdog ends it after 100 to 250 us of simulated time.

## 3. Stimulus and checks

The clocks are derived from `+period_ns` as follows.

| Clock | Period | Phase |
|---|---|---|
| `core_clk` | P | reference |
| `axi_clk` | 2 P | rises with every other rising edge of `core_clk`, in the same time step |
| `rx_fclk_N` | 68/32 P | random per lane, drawn again at the resets that a run applies |
| `scan_clk` | 10 ns | free running, with `test_mode` and `scan_en` held low |

Each link model sends profile after profile from profile index 0, with 32 x G snapshots in each and the 16-UI marker on the first. The samples follow the stimulus formula with the case file's seed. Data and frame change halfway between link clock edges. Each lane's arrival is delayed by a random time of up to 7 UI on top of its clock phase, so the lanes arrive within 8 UI of each other and a snapshot may start on either edge. When RUN is set, the streams move to a timeline whose next marker is 8 snapshots away, so that alignment follows quickly. A run can also hold one lane's frame pin high for a chosen number of UI in one chosen snapshot.

The receiver applies the checks below in every run.

| Check | Rule |
|---|---|
| Clock | Every `tx_fclk` phase lasts at least 2 core cycles, and at most 3 outside a core reset. `tx_fclk` does not rise later than 8 cycles into a core reset. |
| Data window | `tx_data` never changes within one core cycle of a `tx_fclk` edge, nor later than 8 cycles into a core reset. |
| Framing | Idle beats are 0, and packets start with type 0xA or 0xD. |
| Gate header | Reserved bits are 0. The gate number is below G and equals the gate that the links closed last. Profiles and gates follow in order. In runs without link disturbances the first packet after a core reset is gate 0 of profile 0. |
| Gate words | The profile index is found by matching the Q candidates and is then followed, and it must agree with the links' timeline. Every beam word equals the case file's. |
| Dump packets | Each packet holds 1 to 70 words, the stream runs from word 0 without gaps, and integration numbers are consecutive. |
| Dump words | The words equal the lag products that the bench forms from the received gate words with the specified lag, shift, saturation and written-flag rules. Where the integration covers complete and unchanged profiles, they also equal the case file's dump. |
| Integration start | An integration starts at the first profile after a core reset. Otherwise it starts at the first profile that began after the previous dump's last read, which is at most 1250 cycles before the dump's end, or at the profile after it. |
| Latency | At most 72 core cycles, and varying by at most 1 within a run. |

The bench can form the lag products from the beam words because OUT_SHIFT equals LAG_IN_SHIFT in every case file. A case with the full-scale tone gives the same samples in every gate and profile, so it can be run with more gates than its file holds. Every gate is then compared with the file's first gate, and the dump with the lag products alone.

The latency of a gate is floor((t_beat - t_capture) / P). Here t_capture is the link clock edge that samples the last UI of the gate's last snapshot on the latest lane, and t_beat is the `tx_fclk` edge at which the first nibble of the gate's header is sampled.

## 4. Runs

The runs are listed below with the case file that each one uses.

| Run | Case | What it checks |
|---|---|---|
| `workload` | workload | Sustained traffic with G = 2 and two integrations of two profiles with their dumps. STATUS, GATE_COUNT and DUMP_COUNT are checked while waiting. |
| `latency_resets` | basic | Six core resets, each with new phases, offsets and slips, after which the streams restart 8 snapshots before a marker. In two of them the link edge at which the row pointer advances lies within 5 ps of a core edge, with 3 ps of jitter. The latency range is printed for each reset. |
| `r1_early_lane_last` | basic | Lanes 3 and 6 arrive 8 UI ahead of the others. Lane 3 leaves its link reset about 4 snapshots before a marker, in steps of 1/32 snapshot, until it has once caught and once missed the marker, so that it locks last and at the marker. Lane 6 is then relocked 72 UI ahead of the others. It holds its next row at every release, so its LANE_STATUS occupancy must read 1 or 2, and both, at every even core cycle of a snapshot. RUN is then cleared, every link moves one core cycle later and RUN is set again. ALIGN_LOST must stay clear, and the occupancy reads are repeated at the odd core cycles. |
| `r3_link_stop` | basic | `rx_fclk_3` stops for 31 snapshots, inside the last snapshot of a gate. The lane is still locked at that gate's last release but has no row, so the alignment must end there and the gate must not be sent. The lane must unlock, ALIGNED must drop and ALIGN_LOST must be set, no gate may be misaligned, and alignment must return. |
| `r4_saturation` | saturate, long_integration | The full-scale tone saturates the lag accumulators and sets LAG_SATURATED. After a core reset, seven profiles at LAG_OUT_SHIFT 3 must not. Both results lie in word 0, so each dump is compared with the case file and the lag products up to the end of its first packet, and the run moves on. |
| `r6_r7_back_to_back` | basic | With INTEGRATION = 1, two consecutive integrations are dumped and compared with the case file. With G = 1 the only gate slot is also the profile's last. |
| `r8_lane_reset_restart` | workload | A link reset lands early in gate n while gate n-1 is on the link, once for each gate slot. The draining packet must match, and PROFILE_ERROR must stay clear. |
| `registers` | basic | ID, reset values, reserved addresses and the field rules of GATES, INTEGRATION, SHIFTS and CONTROL. A write and a read of one address in the same cycle, and write address and data in different cycles in both orders. One lane's coefficient against the others, and unity after a core reset alone. LANE_STATUS with its slip bit, a phase write during traffic (beam 10 turned by 180 degrees and back) and the write-1-to-clear rule of STATUS. |
| `resets` | basic | A core reset alone in mid-traffic, with SLVERR and no effect on core-side registers during it and an access in the first cycle after it. A core reset at each of the four phases of the `tx_fclk` divider. An AXI reset alone with a read in flight, and one with requests offered before its first edge, each followed by an access in the first cycle after it. One lane's link reset alone. |
| `case2_marker_lockup` | basic | Lane 7's link is reset 2 and then 5 snapshots before a marker that the other lanes keep. Alignment must return. Lane 5 then sends a marker whose frame is 17 UI wide. Two snapshots later the lane must be unlocked, ALIGNED clear and ALIGN_LOST set, and alignment must return at the next marker. |
| `case4_loss_in_last_profile` | basic | With INTEGRATION = 1, alignment is lost before the only gate of the integration after the first dump closes. That integration must still be dumped, and its dump must be all zero. |
| `dump_nine_gates` | long_integration | The links send profiles of nine gates with GATES = 9 and INTEGRATION = 1, so the dump order crosses gate 8 in every beam. The first dump is compared with the lag products of profile 0 once it has passed beam 0 (80 words or more), and the run ends there. |

## 5. Figures

Each run prints the figures below.

| Line | Run | Meaning |
|---|---|---|
| `FIGURE latency_cycles N` | every run that receives gates | the largest latency measured in the run |
| `FIGURE snapshot_cycles X` | `workload` | mean core cycles per snapshot through the top, from the spacing of gate packets |
| `FIGURE cycles N` | every run | core cycles simulated |

Sign-off's coverage check counts all runs together and asks for 90% of lines and of branches at each level. It gave the figures below with `signoff run signoff/bf_top.toml --only coverage`, and with `signoff/bf_lane.toml` for the lane.

| Level | Lines | Branches | Not reached |
|---|---|---|---|
| top | 99.0% (1227 of 1239) | 97.4% (443 of 455) | positive saturation of a corrected sample and of a beam word, negative saturation of a lag accumulator, scan clock selection, AXI wait states and default items |
| lane | 98.8% (318 of 322) | 96.6% (85 of 88) | positive saturation of a corrected sample, scan clock selection |

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic. It gave the figures below with `signoff run signoff/bf_top.toml --only mutants`, and with `signoff/bf_lane.toml` for the lane. The survivors are listed in section 6.

| Level | All modules | Control logic |
|---|---|---|
| top | 28 of 30 caught, 1 proved equivalent | 18 of 20 caught |
| lane | 29 of 30 caught, 1 proved equivalent | 18 of 20 caught |

## 6. Known weaknesses

The runs need about 372,000 core cycles together, and the full design simulates at only about 3 to 4.5 us of circuit time per second. Sign-off's bench checks (`signoff run signoff/bf_top.toml --only bench`, and `signoff/bf_lane.toml`) therefore measured 85 s of CPU for the top's twelve runs and 101 s for the lane's eleven, against the 40 s that they ask for. Most of the time goes into dumps, because the link carries one dump packet of at most 70 words per gate period. A dump takes 8 gate periods at G = 1 and 15 at G = 2. The results of `workload`, `r6_r7_back_to_back` and `case4_loss_in_last_profile` need six whole dumps, two of them at G = 2, and `dump_nine_gates` needs a whole profile of nine gates. The budget cannot be met without giving up one of these results.

The runs were shortened where a result needs fewer snapshots, and two checks were added, as listed below.

| Run | Change | Core cycles before | Core cycles after |
|---|---|---|---|
| `latency_resets` | streams restarted after each reset, instead of the reset being held until 8 snapshots before a marker | 39,621 | 31,325 |
| `r4_saturation` | each dump compared up to the end of its first packet | 52,971 | 24,011 |
| `r1_early_lane_last` | lane 6 a snapshot ahead, with occupancy reads at both `axi_clk` parities | 27,465 | 32,079 |
| `case2_marker_lockup` | marker frame of 17 UI on lane 5 | 15,673 | 19,043 |
| all runs | | 401,638 | 372,366 |

The CPU times below were measured on a machine shared with layout runs. The unchanged run `case4_loss_in_last_profile` took from 7.9 to 12.3 s in these measurements, so the cycle counts are the firmer figure.

| Measurement | Before | After |
|---|---|---|
| sign-off bench check, top (12 runs) | 107 s | 85 s |
| sign-off bench check, lane (11 runs) | not run | 101 s |
| both benches built alike, each run of the two side by side | 129 s | 124 s |

No run checks that STATUS.EB_ERROR or the `eb_error` bit of LANE_STATUS is ever set. Both are only checked to be clear.

Sign-off's mutant runs leave the survivors below, listed with the ones that earlier runs left and that are now caught. Each survivor was examined against the specification and the named lines, and the seven that remain change nothing that the top's ports can show. That reasoning rests on passing runs and on reading, not on a formal proof. For the watchdog the mutated counter's first 137 values were listed as well.

| Level | Mutant (line) | Status |
|---|---|---|
| top | `bf_core_access.sv`, `if (core_request)` stuck at 1 in the logic of `phase_write_data` | not observable: the phase table writes only while `phase_request` is high, and the data loaded then is the same |
| top | `bf_beam_path.sv`, `row_start` inverted in the logic of `front_profile` | not observable: the tag is used 13 cycles after `row_start` and changes only at a release, at least 68 cycles apart |
| top | `bf_link_scheduler.sv`, a constant in the `profile_start` branch of `due_stale` | not observable: gate 0 closes 2108 cycles after every released marker and its pending header blocks dumps |
| top | `bf_gate_counter.sv`, `released` stuck at 0 in the logic of `snapshot_slot` | not observable: every column read ends before the next row's write to the same slot |
| top | `bf_release.sv`, `all_ready && flags_agree` stuck at 1 | caught by `r3_link_stop` |
| top | `bf_integration_control.sv`, bit 3 of the dump gate index | caught by `dump_nine_gates` |
| lane | `bf_lane_watchdog.sv:31`, bit 5 of the stall count's increment inverted | not observable, because the mutated count first equals 136 on its 136th step, as the true count does, so `link_locked` falls in the same cycle |
| lane | `bf_lane_reader.sv:128`, bit 0 of the occupancy inverted on a take | caught by `r1_early_lane_last`, where lane 6 reads 0 rows in the cycle after a release |
| lane | `bf_lane_aligner.sv:100`, frame check of pair 8 of a marker stuck at 0 | caught by `case2_marker_lockup` (marker frame of 17 UI) |
| lane | `bf_lane_reader.sv:160`, `read_sample != 3'd7` stuck at 1 in the read select | not observable, because the select then steps once more after sample 7 instead of returning to the head row. That changes only the word read in the idle cycle after a row, which the row FFT never loads into a bin, and every run passes with it across many buffer wraps |
| lane | `bf_lane_buffer.sv:121`, `row_done` stuck at 1 in the gate enable of row 2 | not observable at the top's ports, because row 2 then also loads while it is being assembled. The core side reads that row only after the writer has wrapped onto its head, and the lane then raises `eb_error` before any discard that the changed flag could cause, so the release unit empties every buffer. A trial run outside the bench, with 16 buffer fills and the held marker row in row 2 in one of them, gave the same output with and without the mutant |
