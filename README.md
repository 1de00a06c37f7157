# Anianiau-BF receive beamformer

Anianiau-BF is the receive beamformer of an ionospheric imaging radar receiver, taken from SystemVerilog RTL to GDS in the ASAP7 kit at 1.0625 GHz. Eight hardened lane partitions (`bf_lane`) each capture one digitizer's DDR link, correct the gain and phase of eight subarrays and run an 8-point row FFT. The top (`bf_top`) corner-turns the rows in SRAM, runs the column FFT, rotates and gates 64 beams, forms lag products over an integration and sends gates and lag dumps on one 4-pin DDR output link. The top holds 21 SRAMs.

![Top after its last ECO, 14_eco](runs/figures/top-build-37.png)

The picture shows the top as laid out in run top-build-37 (14_eco), the layout of this revision's flow from a clean checkout: the eight lanes along the west edge, the beam path in the middle, and the SRAMs in two columns at the east side.

`make signoff` builds the lane, then the top on that lane's routed views, and runs sign-off and the project's checks on both. From a clean checkout of this revision's flow (runs lane-eco-37 and top-build-37), both levels read SIGNOFF PASS (the lane 27 checks passed, the top 30), and the scan shift simulations, the reset X simulation and the scan-port checks pass. Of the project's own checks on the top's 14_eco with that lane, eight of nine pass: flat timing of both modes at SS and FF (func hold at FF +4.82 ps, shift hold at FF +13.51 ps), capture skew, output skew (17.21 ps at SS), IR drop summed over the levels, SLVT share, utilization, channels and scan data pins. The ninth, clock_tree, meets the lane's core_clk insertion share (247.72 ps against 250 ps) and tx_fclk insertion (620.51 ps against 714 ps) and fails: core_clk insertion 603.67 ps and skew 121.16 ps at SS miss the specification's 595 ps and 100 ps (signoff/pending, flat_core_clk), so `make signoff` exits with status 2 while they stand. The design therefore meets every limit that the sign-off command holds and misses those two targets. Routed results do not repeat from one build to the next (Building), so another clean build gives figures a few picoseconds apart. The rows of the table below that name runs before top-repair-31 are of the RTL before commit 3f267ce. The repair stages after 7_eco that the layout of run top-fix-26 needed (make top-eco-launch, -swap, -fix, -fix2) ran at commit f8c0617 and are outside `make top`.

## Targets and results

The table below gives each target with its limit, the measured result and the run in `runs/` that measured it. Rows that name runs before top-repair-31 and lane-eco-30 are of the RTL and constraints before commit 3f267ce. Slack is at the slow corner (SS) for setup and the fast corner (FF) for hold, with one corner loaded at a time (flow/report_timing.tcl), scan flops, clock gates, 5% OCV derates and clock uncertainty in. After the clock tree the clocks are propagated and parasitics are estimated from placement.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Lane cells at synthesis | about 23,000 | 23,186 (EB_DEPTH 16) | lane-eco-32 | 1a13a42 |
| Top own cells at synthesis | about 18,000 | 29,833, over the plan | top-place-9 | dc2dde1 |
| Lane placed setup, func, SS | slack at least -47 ps | +116.5 ps | lane-place-8 | b66644b |
| Top placed setup, func, SS | slack at least -47 ps | -17.1 ps | top-place-8 | ed879e8 |
| Lane setup, routed, func, SS (signoff) | slack at least 0 | +73.7 ps (u_reader.read_pointer[0] to u_correct.shadow[26]/D) | lane-eco-37 | e7e0f7c |
| Lane hold, routed, func, worst corner (signoff) | slack at least 0 | +4.8 ps (FF, u_config.g_coefficient[1].coefficient[23] to u_correct.shadow[23]/D) | lane-eco-37 | e7e0f7c |
| Lane hold, routed, shift, SS and FF (signoff) | slack at least 0 | +70.0 ps (SS), +9.8 ps (FF, u_fft.up_imag[12]/SI); output hold of scan_out[3] +44.4 ps (SS), +26.9 ps (FF) with one HB4xp67 ahead of its port buffer | lane-eco-37 | e7e0f7c |
| Lane routing violations (signoff checker) and DRC | 0 | pass and pass; the ECO router's own report ends at 513 violations, a difference not traced | lane-eco-37 | e7e0f7c |
| Lane LVS, equivalence, gate-level bench, port buffers | pass | pass | lane-eco-37 | e7e0f7c |
| Lane static IR drop | 1.0% (the lane's share) | 0.24% VDD (1.66 mV), 0.23% VSS | lane-eco-37 | e7e0f7c |
| Lane clock slew, TT (signoff) | 60 ps | 32.9 ps | lane-eco-37 | e7e0f7c |
| Lane slew, SS (signoff) | Liberty's 320 ps | 288.6 ps (place2612/A) | lane-eco-37 | e7e0f7c |
| Lane power, workload | none | 6.74 mW | lane-eco-37 | e7e0f7c |
| Capture skew per lane (flat, routed levels, checks/) | 40 ps at most | 11.07 ps at SS, 5.08 ps at FF, worst lane (lane 7) | top-build-37 (14_eco) with lane-eco-37 | e7e0f7c |
| Lane core_clk insertion, from its pin, SS (checks/) | 250 ps share of 595 ps | 247.72 ps | top-build-37 (14_eco) with lane-eco-37 | e7e0f7c |
| Flat core_clk insertion and skew, SS (checks/) | 595 ps and 100 ps at most | 603.67 ps and 121.16 ps, open (signoff/pending); latest sink an accumulator slice flop (g_slice[1].slice_value[30]), earliest the forwarded clock's flop u_link_out.tx_fclk at 482.51 ps; lanes' flops 523.87 to 576.27 ps | top-build-37 (14_eco) with lane-eco-37 | e7e0f7c |
| Flat tx_fclk insertion at its pin, SS (checks/) | 714 ps at most | 620.51 ps | top-build-37 (14_eco) with lane-eco-37 | e7e0f7c |
| Output pin-to-pin skew (checks/) | 60 ps at most | 17.21 ps at SS, 3.61 ps at FF | top-build-37 (14_eco) with lane-eco-37 | e7e0f7c |
| Flat timing, both routed netlists (checks/) | slack at least 0 | func setup +13.43 ps (SS), func hold +4.82 ps (FF, inside the lanes), shift hold +70.28 ps (SS) and +13.51 ps (FF) | top-build-37 (14_eco) with lane-eco-37 | e7e0f7c |
| Static IR drop summed over the levels (checks/) | 2.5% per rail | 1.176% VDD, 1.306% VSS | top-build-37 (14_eco) with lane-eco-37 | e7e0f7c |
| Scan shift simulation, lane netlist after its ECO (tests/scan/scan_shift.py) | every chain flushes | pass, 5 chains, 54 s | lane-eco-37 | e7e0f7c |
| Scan enables and scan ports in functional mode (checks/scan_select.py) | SE at 0, scan ports reach chain ends only | pass: lane 6,986 of 6,986 scan flops, top 6,402 of 6,402 | top-build-37 (14_eco) with lane-eco-37 | e7e0f7c |
| Scan flop D pins unused in shift mode (checks/scan_data_pins.py) | no SDF cell loads D with SE at 1, and the lane's functional inputs end only on scan flop D pins | 0 of 72 cells, 0 other endpoints | lane-eco-37 | e7e0f7c |
| SLVT share (checks/) | 28% at most | 10.35% overall (lane 10.65%, top 8.69%), routed | top-build-37 (14_eco) with lane-eco-37 | e7e0f7c |
| Channels between lanes (checks/) | 12 um at most | 4.32 um, routed | top-build-37 (14_eco) with lane-eco-37 | e7e0f7c |
| Top setup, routed, func, SS (signoff) | slack at least 0 | +13.4 ps (u_lag.update_select[4] to u_packetizer.next_word[18]/D); +190.3 ps at TT | top-build-37 (14_eco) | e7e0f7c |
| Top hold, routed, func, FF (signoff) | slack at least 0 | +15.3 ps at FF (u_axi_slave.gates[0] to u_integration.gate_limit[0]/D); +34.3 ps at SS | top-build-37 (14_eco) | e7e0f7c |
| Top hold, routed, shift, SS and FF (signoff) | slack at least 0 | +70.3 ps at SS, +38.7 ps at TT, +8.3 ps at FF (g_slice[6].slice_value[11] to g_ram[2] wd_in[203]); output hold +25.6 ps at FF (s_axi_bresp[1]) | top-build-37 (14_eco) | e7e0f7c |
| Top slew and capacitance (signoff) | Liberty's limits | met at every corner, worst 295.6 ps at SS (eco_gate_input3_019582/A); clock pins 49.9 ps at TT against 60 ps | top-build-37 (14_eco) | e7e0f7c |
| Top static IR drop (signoff) | 1.5% (the top's share) | 0.94% VDD, 1.08% VSS | top-build-37 (14_eco) | e7e0f7c |
| Top DRC (signoff) | 0 beyond a stock block's classes | pass | top-build-37 (14_eco) | e7e0f7c |
| Lane whole signoff run (--record) | SIGNOFF PASS | SIGNOFF PASS, 26 passed; 28 min at -j 4 (a build from a clean checkout) | lane-eco-37 | e7e0f7c |
| Top whole signoff run (--record) | SIGNOFF PASS | SIGNOFF PASS, 30 passed in `make signoff` (26.5 min); with --record 29 passed (record not applicable), 36.5 min at -j 10 beside the project's checks (a build from a clean checkout) | top-build-37 (14_eco) | e7e0f7c |
| Top detailed-routing violations | 0 | 0 (95 min at 14 threads, 25.6 GB) | top-eco-24 | c839307 |
| Top timing ECO (flow/top_eco.tcl) | routed, 0 violations | 0 violations (77.8 min, 25.4 GB); routed and extracted it reads setup -23.2 ps and 117 slew pins at SS where its estimate read +7.3 ps and none | top-eco-24 (7_eco) | c839307 |
| Top repair on the routed ECO database (flow/top_eco_launch.tcl, 8_eco) | routed, 0 violations | every net routed again: 0 violations (86.5 min, 25.3 GB); routed and extracted it reads setup -52.7 ps and 77 slew pins at SS where its estimate read +10.1 ps and none; the threshold swaps (9_eco) then met setup with 5 cells (an earlier try with the kept wires, in top-eco-24, ended its first pass at 5,004 violations and was stopped) | top-launch-25 | 652cb35 |
| Top last repair with the wires kept, two passes (flow/top_eco_fix.tcl, 10_eco, 11_eco) | routed, 0 violations | 0 violations each: 55 delay cells, 60.6 min, 25.8 GB (10_eco); 129 delay cells, 55.6 min, 25.6 GB (11_eco) | top-fix-26 | f8c0617 |
| Top last ECO on the current lane (flow/top_eco_clock.tcl, then flow/top_eco_fix.tcl three times, 13_5_eco, 13_eco and 14_eco) | routed, 0 violations | 79 gate copies, 13 tap steps, 1,293, 324 and 26 delay cells; sign-off's routing check and DRC pass, the router's own count ends at 0 in each pass; routing 40.2, 34.2 and 25.9 min, peak 26.6 GB | top-build-37 | e7e0f7c |
| Top global routing with the new grid | no overflow | 0 after 5 extra iterations (28 with a 20% slew margin in top-route-14) | top-route-15 | ae1fa51 |
| Top LVS, equivalence, gate-level bench, RTL match (signoff) | pass | pass | top-build-37 (14_eco) | e7e0f7c |
| Scan shift simulation, routed top netlist with the lanes' after the ECO (make scan-sim) | every chain flushes | pass, 48 chains, 257 s | top-build-37 (14_eco) with lane-eco-37 | e7e0f7c |
| Lane global routing overflow | 0 | 0 (M2 49.8% used) | lane-grt-11 | b3b4f96 |
| Top global routing overflow | 0 | 0 (8.06% of the tracks) | top-eco-24 | c839307 |
| Top on lane-eco-20, after global routing (flow/report_timing.tcl, one corner, placement parasitics, clock wires on M5) | slack at least 0 | setup -37.6 ps at SS (13 endpoints, TNS -0.27 ns), hold +18.4 ps at FF, shift hold -21.9 ps at FF; 0 overflow with clock nets on M5 to M7; not yet routed | top-grt-20 | 1bc7cdd |
| Lanes' core_clk pins from the top's port, SS (corridor trunk, flow's estimate) | equal branches | 360.3 to 361.2 ps over the eight lanes | top-grt-20 | 1bc7cdd |
| Top registers after the tree, SS (registers' H-tree, make top-clock-arrivals) | flat skew 100 ps, insertion 595 ps | ungated 572.4 to 594.9 ps (p5 to p95), latest 602.8 ps, memories up to 631.8 ps; lane flops 585.6 to 615.3 ps; estimated flat skew 75.3 ps (145.6 ps with the builder's tree in top-grt-18); insertion over 595 ps at the memories and the lanes' latest flops | top-grt-20 | 1bc7cdd |
| Lanes' scan_clk pins against their core_clk pins in shift mode, SS (scan trunk, flow's estimate) | one arrival, as the lane's sign-off times them | 497.0 against 504.0 ps | top-grt-20 | 1bc7cdd |
| Lane capture clock latency, SS | short first branch | 47 ps (was 295 ps) | lane-cts-10 | dc2dde1 |
| Lane core_clk latency, SS | within 250 ps of the 595 ps flat budget | 108 to 242 ps (134 ps apart) | lane-cts-10 | dc2dde1 |
| Lane utilization (checks/) | 58% | 58.40% after the ECO, on the goal outline | lane-eco-37 | e7e0f7c |
| Lane outline | strip, the frozen goal | 157.248 x 66.96 um | lane-eco-20 | 1a741e6 |
| Top outline | about 1.75:1 | 314.928 x 550.8 um (1.75:1) | top-place-9 | b3b4f96 |
| Snapshot period (bench) | 68.5 cycles at most | 68.0 | bench, workload | f75e600 |
| Latency (bench) | 72 cycles at most | 44 to 45 | bench, all runs | f75e600 |
| Latency spread (bench) | 1 cycle at most | 1 | bench, all runs | f75e600 |
| Coverage, top | 90% of lines and branches | 99.0% lines, 97.4% branches | signoff coverage, this revision's bench | RTL 8d8fc97 |
| Coverage, lane | 90% of lines and branches | 98.8% lines, 96.8% branches | signoff coverage, this revision's bench | RTL 8d8fc97 |
| Mutants, top | caught or argued | 28 of 30 and 18 of 20 caught, 4 argued unobservable (tb/README.md, section 6) | signoff mutants, this revision's bench | RTL 8d8fc97 |
| Mutants, lane | caught or argued | 30 of 30 and 18 of 20 caught, 2 argued unobservable (tb/README.md, section 6) | signoff mutants, this revision's bench | RTL 8d8fc97 |
| Bench CPU time | 40 s | 24.1 s (top), 18.8 s (lane), sign-off's rtl_simulation_s figure, at a machine load of 5 to 16 | signoff bench, this revision's bench | RTL 8d8fc97 |

The figures marked checks/ come from the project's own scripts (`make checks`), each with one corner loaded at a time. Those of run top-build-37 read the top's 14_eco with the lane of run lane-eco-37 (checks/run_checks.py with the stage 14_eco, in `make signoff`); the rows still marked with earlier runs were not read again.

## Status

RTL freeze: the RTL of both levels was frozen at commit 5faddab and has changed three times since, each time for a reason from a report or a failing test. The lane's RTL changed in commit 18cf6bd for the bench time that the sign-off report gave (55 s against 40 s), with no change to the synthesized hardware (runs/bench-15.rst). Both levels changed in commit 3f267ce for faults that directed simulations found at the ports: a SHIFTS write could split a beam word between two OUT_SHIFT values, a `row_release` that met `link_reset` streamed nothing and the gate was sent with that lane's stale row, `link_locked` showed the old lock for one or two cycles after a short core reset, and a link clock that stopped for one snapshot went unseen. The lane's reader changed in commit 8d8fc97, because a `row_release` in the first cycles after a short core or link reset streamed a row that the reset had dropped. The bench runs that show each fault are listed in tb/README.md. The die-area goal frozen with the RTL is the outline that gives the routed lane 58% utilization: 157.248 x 66.96 um (10,529 um2) for `bf_lane` and 334.8 x 585.36 um (195,979 um2) for `bf_top` (plan, section Floorplan). The lane's floorplan has been built on that goal since run lane-eco-18, and the top's floorplan generator derives the goal's top outline from it.

Closed: the specification, the integration notes (doc/integration.rst), the review table, the reference model, the RTL of both levels, the testbench (twelve runs at each level, each fault of commits 3f267ce and 8d8fc97 shown by a run that fails on the RTL before it; `signoff run --only lock,design,bench,mutants,coverage` passes at both levels), constraints for both modes at both levels, scan chains stitched at both levels with a port buffer at every scan input, the lane of the RTL of commit 8d8fc97 through routing, its ECO and GDS from a clean checkout of this revision's flow, SIGNOFF PASS in a whole `signoff` run (run lane-eco-37); the top of this revision's flow on that lane through routing, its ECO and repair passes to 14_eco and GDS from a clean checkout, SIGNOFF PASS in a whole `signoff` run (run top-build-37).

Open: core_clk insertion 603.67 ps and skew 121.16 ps at SS against 595 ps and 100 ps (signoff/pending, run top-build-37), for which `make signoff` exits with status 2. The second and third repair passes of the top's last ECO run repair_design ahead of repair_timing, since OpenROAD stopped three times in the global router's callback without it (flow/top_eco_fix_second.tcl); why was not traced. The routers of both ECOs report violations of their own (513 in the lane's of run lane-eco-37; in run top-build-37 the top's three last passes each ended at 0) that sign-off's routing check and DRC do not show, not traced. Whether the skip of load pins on kept nets in flow/top_eco_fix.tcl acted in run top-build-37 was not read, since it prints nothing (runs/top-build-37.rst). flow/eco_procs.tcl takes the first path of one path group in worst_slack_to and hold_through, the fault mended in the top's last ECO (runs/lane-eco-33.rst).

## Layout of the repository

The folders are listed below.

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), integration notes (`integration.rst`), review table (`design_review.rst`), figures |
| `rtl/` | SystemVerilog: `common/` wrappers, `lane/` the partition, `top/` the top, `models/` behavioural SRAM models for simulation |
| `model/` | bit-exact Python reference model and the generator of the bench cases |
| `tb/` | self-checking top-level testbench |
| `tests/` | bench cases (`cases/`), scan shift simulation (`scan/`), reset X simulation (`reset_x/`) |
| `constraints/` | SDC for both levels and both modes |
| `flow/` | OpenROAD-flow-scripts configuration, hooks, floorplan generator, scan stitching, clock-tree and hold scripts, and the floorplan checks |
| `checks/` | the project's own checks of the targets that `signoff` does not measure (flat timing, capture skew, clock tree, output skew, SLVT share, utilization, channels, IR sum) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table and run records |

## Tools

The project needs these installed tools: the `signoff` command, which is the project's sign-off; OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`, with its ASAP7 platform); Verilator; Icarus Verilog; and Python 3 with NumPy and pytest. The ASAP7 platform provides the cells and the SRAM views, and no kit file is kept in the repository.

## Building

One command rebuilds each stage from the committed files, and a stage reruns when the content of its inputs (files and the configuration lines that the stage reads) changes:

```
make lane                # lane to GDS, its timing ECO, its routed timing views and the floorplan check
make lane-eco            # the lane's timing ECO on its routed database (7_eco)
make lane-routed-views   # the LEF and Liberty of the lane after its ECO, one session a corner
make top                 # top to GDS on the lane's routed views, its timing ECO (7_eco), the repair on its wires (12_eco), then the last ECO (13_5_eco, 13_eco, 14_eco)
make top-eco             # the top's timing ECO on its routed database (7_eco)
make top-eco-repair      # slew, setup and hold repaired on the routed and extracted 7_eco with its wires kept (12_eco)
make top-eco-finish      # on 12_eco: slice clock gates cloned beside their registers, scan trunk matched to the core trunk,
                         #   the output flops' tap delayed, then the repair's steps (13_5_eco)
make top-eco-finish2     # the repair's steps once more on 13_5_eco's routed wires (13_eco)
make top-eco-finish3     # and once more on 13_eco's routed wires (14_eco, the top's layout of record)
make top-eco-launch      # stages for the layout of commit f8c0617, outside make top: every net routed again (8_eco),
make top-eco-swap        #   threshold swaps (9_eco),
make top-eco-fix         #   slew and hold with the wires kept (10_eco),
make top-eco-fix2        #   the same once more (11_eco)
make top-routed-views    # the LEF and Liberty of the top's sign-off layout (TOP_LAYOUT), one session a corner
make signoff             # both levels to GDS, signoff at each, scan and reset simulations, checks/
make scan-sim scan-select reset-x   # scan shift simulation, scan enables and ports, four-state reset simulation
make lane-place-timing top-place-timing   # slack per mode and corner of the placed levels
make top-clock-arrivals  # core_clk arrival at every top register, gate and memory after the tree, and a map
make pictures            # doc/figures from the placed databases
```

The hand-off views of the lane are `bf_lane.lef`, `bf_lane_{slow,fast,typical}.lib`, `7_eco.v`, `7_eco.spef`, `7_eco.gds` and `7_eco.sdc` in `build/bf_lane/results/asap7/bf_lane/base/` (the ECO keeps the LEF abstract of `6_final`); the top's are `bf_top.lef`, `bf_top_{slow,fast,typical}.lib` (`make top-routed-views`) and `14_eco.*` (`.odb`, `.def`, `.v`, `.spef`, `.sdc`, `.gds`) in the same place under `bf_top`. The integration notes (doc/integration.rst) list them with the constraints of each mode. The top's sign-off configuration takes its results folders and both layouts as variables (`-D top_results=...`, `-D lane_results=...`, `-D layout=6_final`, `-D lane_layout=6_final`), and the lane's takes `-D layout=6_final` for the layout before its ECO. The top is built on the lane's routed views from synthesis on, because a top balanced to the lane's clock latency before routing meets a different latency in the final views. These are the views that `make lane-routed-views` writes from the lane's 7_eco, and the top's later stages, its routed views, sign-off and checks/ read the same lane. The OpenROAD steps of both levels run at 14 threads (`NUM_CORES`, `TOP_CORES`), each pinned; runs up to lane-eco-16 built the lane at 8. A second build of the lane from commit 18cf6bd at 8 threads matched the first in every cell position and connection up to the clock tree, and its detailed routing then took another course from the same guides (9,504 against 9,577 violations after the first pass), so routed results do not repeat bit for bit.

`build/` holds every result and is not kept in the repository.

## Test command

```
make ci
```

It runs the model tests and case checks, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the lane through global placement (with its scan chains stitched) with its constraint, placement and supply checks and the floorplan check, the top's synthesis, and `signoff run --early` at both levels. Its last line counts the items that passed and failed. `.ci/run` on a clean clone of commit d8d303e with an empty HOME gave `14 passed, 0 failed` in 7 minutes on this machine (15 cores), with no other run beside it. `.ci/run` installs what is missing and runs it.
