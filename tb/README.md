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

Each link model sends profile after profile from profile index 0, with 32 x G snapshots in each and the 16-UI marker on the first. The samples follow the stimulus formula with the case file's seed. Data and frame change halfway between link clock edges. Each lane's arrival is delayed by a random time of up to 7 UI on top of its clock phase, so the lanes arrive within 8 UI of each other and a snapshot may start on either edge. When RUN is set, the streams move to a timeline whose next marker is 8 snapshots away, so that alignment follows quickly.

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
| `latency_resets` | basic | Six core resets, each with new phases, offsets and slips. In two of them the link edge at which the row pointer advances lies within 5 ps of a core edge, with 3 ps of jitter. The latency range is printed for each reset. |
| `r1_early_lane_last` | basic | Lanes 3 and 6 arrive 8 UI ahead of the others. Lane 3 leaves its link reset about 4 snapshots before a marker, in steps of 1/32 snapshot, until it has once caught and once missed the marker, so that it locks last and at the marker. Lane 6 is then relocked. |
| `r3_link_stop` | basic | `rx_fclk_3` stops for 31 snapshots, inside the last snapshot of a gate. The lane is still locked at that gate's last release but has no row, so the alignment must end there and the gate must not be sent. The lane must unlock, ALIGNED must drop and ALIGN_LOST must be set, no gate may be misaligned, and alignment must return. |
| `r4_saturation` | saturate, long_integration | The full-scale tone saturates the lag accumulators and sets LAG_SATURATED. After a core reset, seven profiles at LAG_OUT_SHIFT 3 must not. |
| `r6_r7_back_to_back` | basic | With INTEGRATION = 1, two consecutive integrations are dumped and compared with the case file. With G = 1 the only gate slot is also the profile's last. |
| `r8_lane_reset_restart` | workload | A link reset lands early in gate n while gate n-1 is on the link, once for each gate slot. The draining packet must match, and PROFILE_ERROR must stay clear. |
| `registers` | basic | ID, reset values, reserved addresses and the field rules of GATES, INTEGRATION, SHIFTS and CONTROL. A write and a read of one address in the same cycle, and write address and data in different cycles in both orders. One lane's coefficient against the others, and unity after a core reset alone. LANE_STATUS with its slip bit, a phase write during traffic (beam 10 turned by 180 degrees and back) and the write-1-to-clear rule of STATUS. |
| `resets` | basic | A core reset alone in mid-traffic, with SLVERR and no effect on core-side registers during it and an access in the first cycle after it. A core reset at each of the four phases of the `tx_fclk` divider. An AXI reset alone with a read in flight, and one with requests offered before its first edge, each followed by an access in the first cycle after it. One lane's link reset alone. |
| `case2_marker_lockup` | basic | Lane 7's link is reset 2 and then 5 snapshots before a marker that the other lanes keep. Alignment must return. |
| `case4_loss_in_last_profile` | basic | With INTEGRATION = 1, alignment is lost before the only gate of the integration after the first dump closes. That integration must still be dumped, and its dump must be all zero. |
| `dump_nine_gates` | long_integration | The links send profiles of nine gates with GATES = 9 and INTEGRATION = 1, so the dump order crosses gate 8 in every beam. The first dump is compared with the lag products of profile 0 once it has passed beam 0 (80 words or more), and the run ends there. |

## 5. Figures

Each run prints the figures below.

| Line | Run | Meaning |
|---|---|---|
| `FIGURE latency_cycles N` | every run that receives gates | the largest latency measured in the run |
| `FIGURE snapshot_cycles X` | `workload` | mean core cycles per snapshot through the top, from the spacing of gate packets |
| `FIGURE cycles N` | every run | core cycles simulated |

## 6. Known weaknesses

The runs together take about 90 s of CPU, against the 40 s that the sign-off notes ask for, because the full design simulates at about 3.5 us of circuit time per second. The `workload` run alone is about 20 s.

Sign-off's mutant runs leave the survivors below. Each one at the top was examined against the specification, and the four that remain change nothing that the ports can show. That reasoning rests on passing runs and on reading the named lines, not on a formal proof.

| Level | Mutant (line) | Status |
|---|---|---|
| top | `bf_core_access.sv`, `if (core_request)` stuck at 1 in the logic of `phase_write_data` | not observable: the phase table writes only while `phase_request` is high, and the data loaded then is the same |
| top | `bf_beam_path.sv`, `row_start` inverted in the logic of `front_profile` | not observable: the tag is used 13 cycles after `row_start` and changes only at a release, at least 68 cycles apart |
| top | `bf_link_scheduler.sv`, a constant in the `profile_start` branch of `due_stale` | not observable: gate 0 closes 2108 cycles after every released marker and its pending header blocks dumps |
| top | `bf_gate_counter.sv`, `released` stuck at 0 in the logic of `snapshot_slot` | not observable: every column read ends before the next row's write to the same slot |
| top | `bf_release.sv`, `all_ready && flags_agree` stuck at 1 | caught by `r3_link_stop` |
| top | `bf_integration_control.sv`, bit 3 of the dump gate index | caught by `dump_nine_gates` |
| lane | `bf_lane_watchdog.sv:31`, bit 5 of the stall count | open: no run stops a link for between 32 and 136 cycles |
| lane | `bf_lane_reader.sv:128`, bit 0 of the occupancy on a take | open, not yet examined |
| lane | `bf_lane_aligner.sv:100`, frame check of a marker snapshot stuck at 0 | open: no run sends a marker whose second sample has the frame pin wrong |
| lane | `bf_lane_reader.sv:160`, read select condition | open, not yet examined |
| lane | `bf_lane_buffer.sv:121`, `row_done` stuck at 1 in a row gate's enable | open, not yet examined |
