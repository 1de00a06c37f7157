# Anianiau-BF receive beamformer

Anianiau-BF is the receive beamformer of an ionospheric imaging radar receiver, taken from SystemVerilog RTL to GDS in the ASAP7 kit at 1.0625 GHz. Eight hardened lane partitions (`bf_lane`) each capture one digitizer's DDR link, correct the gain and phase of eight subarrays and run an 8-point row FFT. The top (`bf_top`) corner-turns the rows in SRAM, runs the column FFT, rotates and gates 64 beams, forms lag products over an integration and sends gates and lag dumps on one 4-pin DDR output link. The top holds 21 SRAMs.

![Top after its repair, 12_eco](runs/figures/top-repair-31.png)

The picture shows the top of this revision as laid out, 12_eco of run top-repair-31: the eight lanes along the west edge, the beam path in the middle, and the SRAMs in two columns at the east side.

The design is not signed off. The lane of the current RTL (commit 3f267ce) reads SIGNOFF PASS on the database of run lane-eco-30 (26 checks passed; functional setup +14.2 ps at SS, functional hold +13.6 ps and shift hold +10.1 ps at FF). The top of the same RTL was routed, repaired and signed off as 12_eco in run top-repair-31 (commit 6a47697): SIGNOFF FAIL, 26 checks passed, failed slack (shift hold -18.5 ps at FF, 3 endpoints), clocks (clock pin slew 197.0 ps at TT on 42 slice_value flops) and electrical (one pin 325.8 ps against 320 ps). Its flat timing and capture skew pass; core_clk insertion and skew, the lane's insertion share and output skew miss (signoff/pending). The rows of the table below that name runs before top-repair-31 are of the RTL before commit 3f267ce. The repair stages after 7_eco that the layout of run top-fix-26 needed (make top-eco-launch, -swap, -fix, -fix2) ran at commit f8c0617 and are outside `make top`.

## Targets and results

The table below gives each target with its limit, the measured result and the run in `runs/` that measured it. The rows of the top and of the flat checks name runs on the RTL and constraints before commit 3f267ce (top-fix-26 and earlier), because the top has not been routed on those of this revision. Slack is at the slow corner (SS) for setup and the fast corner (FF) for hold, with one corner loaded at a time (flow/report_timing.tcl), scan flops, clock gates, 5% OCV derates and clock uncertainty in. After the clock tree the clocks are propagated and parasitics are estimated from placement.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Lane cells at synthesis | about 23,000 | 22,928 (EB_DEPTH 16) | lane-eco-30 | 3f2e0b5 |
| Top own cells at synthesis | about 18,000 | 29,833, over the plan | top-place-9 | dc2dde1 |
| Lane placed setup, func, SS | slack at least -47 ps | +116.5 ps | lane-place-8 | b66644b |
| Top placed setup, func, SS | slack at least -47 ps | -17.1 ps | top-place-8 | ed879e8 |
| Lane setup, routed, func, SS (signoff) | slack at least 0 | +14.2 ps (scan_in[0] to u_fft.u_delay_real[14]/SI); +6.0 ps in lane-eco-24 on the RTL before commit 3f267ce | lane-eco-30 | 3f2e0b5 |
| Lane hold, routed, func, worst corner (signoff) | slack at least 0 | +13.6 ps (FF, u_buffer.g_row[7].row_samples[1]/SI) | lane-eco-30 | 3f2e0b5 |
| Lane hold, routed, shift, SS and FF (signoff) | slack at least 0 | +65.5 ps (SS), +10.1 ps (FF, u_config.g_coefficient[1].coefficient[11]/SI); hold is not checked at scan flop D pins in shift mode from commit 3f267ce on | lane-eco-30 | 3f2e0b5 |
| Lane routing violations (signoff checker) and DRC | 0 | pass and pass; the ECO router's own report ends at 651 violations (1,310 in lane-eco-24), a difference not traced | lane-eco-30 | 3f2e0b5 |
| Lane LVS, equivalence, gate-level bench, port buffers | pass | pass | lane-eco-30 | 3f2e0b5 |
| Lane static IR drop | 1.0% (the lane's share) | 0.22% VDD (1.55 mV), 0.23% VSS | lane-eco-30 | 3f2e0b5 |
| Lane clock slew, TT (signoff) | 60 ps | 33.8 ps | lane-eco-23 | c0b462f |
| Lane slew, SS (signoff) | Liberty's 320 ps | 301.3 ps (u_capture.rise_frame/SE) | lane-eco-30 | 3f2e0b5 |
| Lane power, workload | none | 6.69 mW | lane-eco-30 | 3f2e0b5 |
| Capture skew per lane (flat, routed levels, checks/) | 40 ps at most | 112.7 ps at SS, 51.0 ps at FF, worst lane (lane 2), open; the same to 0.01 ps on 7_eco in top-eco-24 | top-fix-26 (11_eco) with lane-eco-24 | f8c0617 |
| Lane core_clk insertion, from its pin, SS (checks/) | 250 ps share of 595 ps | 254.2 ps, open (254.7 ps with lane-eco-20) | top-fix-26 (11_eco) with lane-eco-24 | f8c0617 |
| Flat core_clk insertion and skew, SS (checks/) | 595 ps and 100 ps at most | 606.6 ps and 295.6 ps, open; the spread was not broken down by sink in this run (604.4 ps and 308.3 ps on 7_eco in top-eco-24; 614.1 ps and 311.9 ps with top-eco-21 and lane-eco-20, where the earliest sink was the tx_fclk divider on its early tap at 302.2 ps) | top-fix-26 (11_eco) with lane-eco-24 | f8c0617 |
| Flat tx_fclk insertion at its pin, SS (checks/) | 714 ps at most | 453.3 ps | top-fix-26 (11_eco) with lane-eco-24 | f8c0617 |
| Output pin-to-pin skew (checks/) | 60 ps at most | 46.9 ps at SS, 19.8 ps at FF | top-fix-26 (11_eco) with lane-eco-24 | f8c0617 |
| Flat timing, both routed netlists (checks/) | slack at least 0 | func setup +5.63 ps (SS), func hold +12.14 ps (FF), shift hold +28.87 ps (SS) and -23.42 ps (FF, 3 endpoints: the rx_data ports, timed against scan_clk, to the lanes' u_capture.rise_data flops), open (func setup -23.15 ps and shift hold -38.29 ps at FF on 7_eco in top-eco-24) | top-fix-26 (11_eco) with lane-eco-24 | f8c0617 |
| Static IR drop summed over the levels (checks/) | 2.5% per rail | 1.07% VDD, 1.27% VSS | lane-eco-24, top-fix-26 (11_eco) | f8c0617 |
| Scan shift simulation, lane netlist after its ECO (tests/scan/scan_shift.py) | every chain flushes | pass, 5 chains, 55 s | lane-eco-30 | 3f2e0b5 |
| Scan enables and scan ports in functional mode (checks/scan_select.py) | SE at 0, scan ports reach chain ends only | pass: lane 6,985 of 6,985 scan flops (lane-eco-30), top 6,388 of 6,388 (the top's 11_eco netlist, top-fix-26 at f8c0617) | lane-eco-30, top-fix-26 | 3f2e0b5 |
| Scan flop D pins unused in shift mode (checks/scan_data_pins.py) | no SDF cell loads D with SE at 1, and the lane's functional inputs end only on scan flop D pins | 0 of 72 cells, 0 other endpoints of 54 | lane-eco-30 | 3f2e0b5 |
| SLVT share (checks/) | 28% at most | 6.67% overall (lane 6.33%, top 8.69%), routed | top-fix-26 (11_eco) with lane-eco-24 | f8c0617 |
| Channels between lanes (checks/) | 12 um at most | 4.32 um, routed | top-fix-26 (11_eco) with lane-eco-24 | f8c0617 |
| Top setup, routed, func, SS (signoff) | slack at least 0 | +5.6 ps (u_column_fft.stage_1_imag[0] to stage_2_imag[21]); +103.6 ps at TT, +115.2 ps at FF; +5.2 ps on 9_eco in top-launch-25, -23.2 ps on 7_eco in top-eco-24 | top-fix-26 (11_eco) | f8c0617 |
| Top hold, routed, func, FF (signoff) | slack at least 0 | +18.8 ps at FF; +76.1 ps at SS, +40.0 ps at TT; +8.2 ps at FF on 9_eco in top-launch-25 | top-fix-26 (11_eco) | f8c0617 |
| Top hold, routed, shift, SS and FF (signoff) | slack at least 0 | +56.1 ps at SS, +27.9 ps at TT, +2.8 ps at FF (u_axi_slave.lag_in_shift[3] to u_formatter.shifted[4]); output hold met; -17.8 ps at FF on 10_eco and -33.8 ps on 9_eco | top-fix-26 (11_eco) | f8c0617 |
| Top slew and capacitance (signoff) | Liberty's limits | met at every corner, worst 299.3 ps at SS (_48246_/Y); 41 pins over at SS on 9_eco in top-launch-25, 117 on 7_eco in top-eco-24 | top-fix-26 (11_eco) | f8c0617 |
| Top static IR drop (signoff) | 1.5% (the top's share) | 0.90% VDD, 1.08% VSS, on M8 straps at 10.8 um | top-fix-26 (11_eco) | f8c0617 |
| Top DRC (signoff, 402 of 2,006 windows) | 0 beyond a stock block's classes | 0 (763 in top-route-13) | top-fix-26 (11_eco) | f8c0617 |
| Lane whole signoff run (--record) | SIGNOFF PASS | SIGNOFF PASS, 26 passed; every slack item of both modes at SS, TT and FF met, routing and DRC pass (14 min at -j 8, beside the top's placement) | lane-eco-30 | 3f2e0b5 |
| Top whole signoff run (--record) | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed; 75 min at -j 10, beside the project's checks, the scan simulations and a CI run | top-fix-26 (11_eco) | f8c0617 |
| Top detailed-routing violations | 0 | 0 (95 min at 14 threads, 25.6 GB) | top-eco-24 | c839307 |
| Top timing ECO (flow/top_eco.tcl) | routed, 0 violations | 0 violations (77.8 min, 25.4 GB); routed and extracted it reads setup -23.2 ps and 117 slew pins at SS where its estimate read +7.3 ps and none | top-eco-24 (7_eco) | c839307 |
| Top repair on the routed ECO database (flow/top_eco_launch.tcl, 8_eco) | routed, 0 violations | every net routed again: 0 violations (86.5 min, 25.3 GB); routed and extracted it reads setup -52.7 ps and 77 slew pins at SS where its estimate read +10.1 ps and none; the threshold swaps (9_eco) then met setup with 5 cells (an earlier try with the kept wires, in top-eco-24, ended its first pass at 5,004 violations and was stopped) | top-launch-25 | 652cb35 |
| Top last repair with the wires kept, two passes (flow/top_eco_fix.tcl, 10_eco, 11_eco) | routed, 0 violations | 0 violations each: 55 delay cells, 60.6 min, 25.8 GB (10_eco); 129 delay cells, 55.6 min, 25.6 GB (11_eco) | top-fix-26 | f8c0617 |
| Top global routing with the new grid | no overflow | 0 after 5 extra iterations (28 with a 20% slew margin in top-route-14) | top-route-15 | ae1fa51 |
| Top LVS, equivalence, gate-level bench, RTL match (signoff) | pass | pass | top-fix-26 (11_eco) | f8c0617 |
| Scan shift simulation, routed top netlist with the lanes' after the ECO (make scan-sim) | every chain flushes | pass, 48 chains, 357 s (the top's 11_eco netlist) | top-fix-26 with lane-eco-24 | f8c0617 |
| Lane global routing overflow | 0 | 0 (M2 49.8% used) | lane-grt-11 | b3b4f96 |
| Top global routing overflow | 0 | 0 (8.06% of the tracks) | top-eco-24 | c839307 |
| Top on lane-eco-20, after global routing (flow/report_timing.tcl, one corner, placement parasitics, clock wires on M5) | slack at least 0 | setup -37.6 ps at SS (13 endpoints, TNS -0.27 ns), hold +18.4 ps at FF, shift hold -21.9 ps at FF; 0 overflow with clock nets on M5 to M7; not yet routed | top-grt-20 | 1bc7cdd |
| Lanes' core_clk pins from the top's port, SS (corridor trunk, flow's estimate) | equal branches | 360.3 to 361.2 ps over the eight lanes | top-grt-20 | 1bc7cdd |
| Top registers after the tree, SS (registers' H-tree, make top-clock-arrivals) | flat skew 100 ps, insertion 595 ps | ungated 572.4 to 594.9 ps (p5 to p95), latest 602.8 ps, memories up to 631.8 ps; lane flops 585.6 to 615.3 ps; estimated flat skew 75.3 ps (145.6 ps with the builder's tree in top-grt-18); insertion over 595 ps at the memories and the lanes' latest flops | top-grt-20 | 1bc7cdd |
| Lanes' scan_clk pins against their core_clk pins in shift mode, SS (scan trunk, flow's estimate) | one arrival, as the lane's sign-off times them | 497.0 against 504.0 ps | top-grt-20 | 1bc7cdd |
| Lane capture clock latency, SS | short first branch | 47 ps (was 295 ps) | lane-cts-10 | dc2dde1 |
| Lane core_clk latency, SS | within 250 ps of the 595 ps flat budget | 108 to 242 ps (134 ps apart) | lane-cts-10 | dc2dde1 |
| Lane utilization (checks/) | 58% | 58.08% after the ECO, on the goal outline | lane-eco-30 | 3f2e0b5 |
| Lane outline | strip, the frozen goal | 157.248 x 66.96 um | lane-eco-20 | 1a741e6 |
| Top outline | about 1.75:1 | 314.928 x 550.8 um (1.75:1) | top-place-9 | b3b4f96 |
| Snapshot period (bench) | 68.5 cycles at most | 68.0 | bench, workload | f75e600 |
| Latency (bench) | 72 cycles at most | 44 to 45 | bench, all runs | f75e600 |
| Latency spread (bench) | 1 cycle at most | 1 | bench, all runs | f75e600 |
| Coverage, top | 90% of lines and branches | 99.0% lines, 97.4% branches | signoff coverage, this revision's bench | RTL 3f267ce |
| Coverage, lane | 90% of lines and branches | 98.8% lines, 96.7% branches | signoff coverage, this revision's bench | RTL 3f267ce |
| Mutants, top | caught or argued | 28 of 30 and 18 of 20 caught, 4 argued unobservable (tb/README.md, section 6) | signoff mutants, this revision's bench | RTL 3f267ce |
| Mutants, lane | caught or argued | 30 of 30 and 17 of 20 caught, 3 argued unobservable (tb/README.md, section 6) | signoff mutants, this revision's bench | RTL 3f267ce |
| Bench CPU time | 40 s | 15.9 s (top), 12.2 s (lane), sign-off's rtl_simulation_s figure | signoff bench, this revision's bench | RTL 3f267ce |

The figures marked checks/ come from the project's own scripts (`make checks`), each with one corner loaded at a time. Those of run top-fix-26 read the routed top after its last repair (11_eco, `make checks`) with the lane of run lane-eco-24 after its ECO; the rows still marked with earlier runs were not read again.

## Status

RTL freeze: the RTL of both levels was frozen at commit 5faddab and has changed twice since, each time for a reason from a report or a failing test. The lane's RTL changed in commit 18cf6bd for the bench time that the sign-off report gave (55 s against 40 s), with no change to the synthesized hardware (runs/bench-15.rst). Both levels changed in commit 3f267ce for faults that directed simulations found at the ports: a SHIFTS write could split a beam word between two OUT_SHIFT values, a `row_release` that met `link_reset` streamed nothing and the gate was sent with that lane's stale row, `link_locked` showed the old lock for one or two cycles after a short core reset, and a link clock that stopped for one snapshot went unseen. The bench runs that show each fault are listed in tb/README.md. The die-area goal frozen with the RTL is the outline that gives the routed lane 58% utilization: 157.248 x 66.96 um (10,529 um2) for `bf_lane` and 334.8 x 585.36 um (195,979 um2) for `bf_top` (plan, section Floorplan). The lane's floorplan has been built on that goal since run lane-eco-18, and the top's floorplan generator derives the goal's top outline from it.

Closed: the specification, the integration notes (doc/integration.rst), the review table, the reference model, the RTL of both levels, the testbench (twelve runs at the top and eleven at the lane, each fault of commit 3f267ce shown by a run that fails on the RTL before it; `signoff run --only lock,design,bench,mutants,coverage` passes at both levels), constraints for both modes at both levels, scan chains stitched at both levels with a port buffer at every scan input, and the lane on the RTL of commit 3f267ce through routing, its ECO and GDS with its whole `signoff` run (run lane-eco-30).

Open: the top's sign-off of run top-repair-31 (12_eco) fails on shift hold at FF, clock pin slew at TT and one signal pin's slew at SS (runs/top-repair-31.rst); its router ended with 1,091 violations that sign-off's drc does not show, not traced.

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
make top                 # top to GDS on the lane's routed views, then its timing ECO and repair stages (7_eco to 11_eco)
make top-eco             # the top's timing ECO on its routed database (7_eco)
make top-eco-launch      # slew, setup and hold repaired on the routed and extracted 7_eco, every net routed again (8_eco)
make top-eco-swap        # threshold swaps on the routed 8_eco, no wire changed (9_eco)
make top-eco-fix         # slew and hold repaired on 9_eco with its wires kept, the changed nets routed (10_eco)
make top-eco-fix2        # the same once more on 10_eco, hold below 10 ps (11_eco, the layout signed off at commit f8c0617)
make top-routed-views    # the LEF and Liberty of the top's sign-off layout (TOP_LAYOUT), one session a corner
make signoff             # both levels to GDS, signoff at each, scan and reset simulations, checks/
make scan-sim scan-select reset-x   # scan shift simulation, scan enables and ports, four-state reset simulation
make lane-place-timing top-place-timing   # slack per mode and corner of the placed levels
make top-clock-arrivals  # core_clk arrival at every top register, gate and memory after the tree, and a map
make pictures            # doc/figures from the placed databases
```

The hand-off views of the lane are `bf_lane.lef`, `bf_lane_{slow,fast,typical}.lib`, `7_eco.v`, `7_eco.spef`, `7_eco.gds` and `7_eco.sdc` in `build/bf_lane/results/asap7/bf_lane/base/` (the ECO keeps the LEF abstract of `6_final`); the top's are `bf_top.lef`, `bf_top_{slow,fast,typical}.lib` (`make top-routed-views`) and `11_eco.*` (`.odb`, `.def`, `.v`, `.spef`, `.sdc`, `.gds`) in the same place under `bf_top`. The integration notes (doc/integration.rst) list them with the constraints of each mode. The top's sign-off configuration takes its results folders and both layouts as variables (`-D top_results=...`, `-D lane_results=...`, `-D layout=6_final`, `-D lane_layout=6_final`), and the lane's takes `-D layout=6_final` for the layout before its ECO. The top is built on the lane's routed views from synthesis on, because a top balanced to the lane's clock latency before routing meets a different latency in the final views. The OpenROAD steps of both levels run at 14 threads (`NUM_CORES`, `TOP_CORES`), each pinned; runs up to lane-eco-16 built the lane at 8. A second build of the lane from commit 18cf6bd at 8 threads matched the first in every cell position and connection up to the clock tree, and its detailed routing then took another course from the same guides (9,504 against 9,577 violations after the first pass), so routed results do not repeat bit for bit.

`build/` holds every result and is not kept in the repository.

## Test command

```
make ci
```

It runs the model tests and case checks, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the lane through global placement (with its scan chains stitched) with its constraint, placement and supply checks and the floorplan check, the top's synthesis, and `signoff run --early` at both levels. Its last line counts the items that passed and failed. `.ci/run` on a clean clone of commit ecfc373 with an empty HOME gave `14 passed, 0 failed` in 10 minutes on this machine (15 cores), beside the top's global routing. `.ci/run` installs what is missing and runs it.
