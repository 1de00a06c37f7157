# Anianiau-BF receive beamformer

Anianiau-BF is the receive beamformer of an ionospheric imaging radar receiver, taken from SystemVerilog RTL to GDS in the ASAP7 kit at 1.0625 GHz. Eight hardened lane partitions (`bf_lane`) each capture one digitizer's DDR link, correct the gain and phase of eight subarrays and run an 8-point row FFT. The top (`bf_top`) corner-turns the rows in SRAM, runs the column FFT, rotates and gates 64 beams, forms lag products over an integration and sends gates and lag dumps on one 4-pin DDR output link. The top holds 21 SRAMs.

![Routed top, cell density](doc/figures/top_routed.png)

The picture shows the cell density of the routed top (run top-eco-21, before its ECO): the eight lanes along the west edge, the beam path in the middle, and the SRAMs in two columns at the east side.

The design as a whole is not signed off. The lane is: its whole `signoff` run on the database of run lane-eco-24 reads SIGNOFF PASS, 26 checks passed, with every slack item of both modes at SS, TT and FF met (setup +6.0 ps at SS, functional hold +12.2 ps and shift hold +6.3 ps at FF) and the worst slew at SS 276.5 ps against Liberty's 320 ps; the ECO now upsizes the drivers of nets whose routed slew is over its margin, which mended the SE net of the frame capture flops (329.5 ps in run lane-eco-23). Its ECO router's own report still ends at 1,310 violations that the sign-off routing check, the DRC deck and LVS do not find, a difference not traced (runs/lane-eco-24.rst). The top was routed to GDS on the views of run lane-eco-20 in run top-eco-21; a top on the views of lane-eco-24 was in global routing when this was written (top-cts-24), so the top's figures below are still those of top-eco-21. The top was routed with a new clock tree (an H-tree over its registers, a trunk for the lanes' scan clocks, clock nets routed from M5) and 0 routing violations. Before its timing ECO it reads setup -10.9 ps at SS on 4 endpoints (from -214.8 ps in run top-route-15), functional hold -17.5 ps at FF, shift hold -58.7 ps at FF, 337 pins over Liberty's slew limit at SS, and static IR drop of 0.90% on VDD and 1.08% on VSS, within the top's 1.5% share. Its whole `signoff` run on that database reads SIGNOFF OPEN with 25 checks passed, DRC and LVS among them, and is open on slack, clock slew, slew and the levels check. Its ECO repaired slew and most of the hold by its own estimate, but its routing ended with 697 violations among the accumulator RAM columns and two overlapping cells (runs/top-eco-21.rst). Run again with a setup pass and every net routed anew (run top-eco-22), the ECO's routing ended with 0 violations and its results were written, but the build cache that held them was lost with the machine before `signoff` read them, so the top's sign-off figures are those of the routed database before the ECO (runs/top-eco-22.rst). Every open item stands in `signoff/pending` with its figure and cause. The RTL is frozen (section Status).

## Targets and results

The table below gives each target with its limit, the measured result and the run in `runs/` that measured it. Slack is at the slow corner (SS) for setup and the fast corner (FF) for hold, with one corner loaded at a time (flow/report_timing.tcl), scan flops, clock gates, 5% OCV derates and clock uncertainty in. After the clock tree the clocks are propagated and parasitics are estimated from placement.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Lane cells at synthesis | about 23,000 | 22,709 (EB_DEPTH 16) | lane-place-8 | b66644b |
| Top own cells at synthesis | about 18,000 | 29,833, over the plan | top-place-9 | dc2dde1 |
| Lane placed setup, func, SS | slack at least -47 ps | +116.5 ps | lane-place-8 | b66644b |
| Top placed setup, func, SS | slack at least -47 ps | -17.1 ps | top-place-8 | ed879e8 |
| Lane setup, routed, func, SS (signoff) | slack at least 0 | +6.0 ps (u_correct.shadow[110]); +8.0 ps in lane-eco-23 | lane-eco-24 | c839307 |
| Lane hold, routed, func, worst corner (signoff) | slack at least 0 | +12.2 ps (FF, u_buffer.assembly[192]) | lane-eco-24 | c839307 |
| Lane hold, routed, shift, SS and FF (signoff) | slack at least 0 | +56.4 ps (SS), +6.3 ps (FF, u_output.g_even[0].bin_word[23]) | lane-eco-24 | c839307 |
| Lane routing violations (signoff checker) and DRC | 0 | pass and pass; the ECO router's own report ends at 1,310 violations (313 in lane-eco-23), a difference not traced | lane-eco-24 | c839307 |
| Lane LVS, equivalence, gate-level bench, port buffers | pass | pass | lane-eco-20 | 1a741e6 |
| Lane static IR drop | 1.0% (the lane's share) | 0.26% VDD (1.8 mV), 0.21% VSS | lane-eco-20 | 1a741e6 |
| Lane clock slew, TT (signoff) | 60 ps | 33.8 ps | lane-eco-23 | c0b462f |
| Lane slew, SS (signoff) | Liberty's 320 ps | 276.5 ps (place2648/A); 329.5 ps on 2 pins in lane-eco-23 | lane-eco-24 | c839307 |
| Lane power, workload | none | 6.7 mW | lane-eco-20 | 1a741e6 |
| Capture skew per lane (flat, routed levels, checks/) | 40 ps at most | 173.6 ps at SS, 71.6 ps at FF, worst lane, open (11.3 ps at SS with lane-eco-14 under top-route-15) | top-eco-21 (6_final) with lane-eco-20 | 3ed7e8e |
| Lane core_clk insertion, from its pin, SS (checks/) | 250 ps share of 595 ps | 254.7 ps, open; skew inside the lane 33.2 ps | lane-eco-20 under top-eco-21 | 3ed7e8e |
| Flat core_clk insertion and skew, SS (checks/) | 595 ps and 100 ps at most | 614.1 ps and 311.9 ps, open; the earliest sink is the tx_fclk divider on its early tap (302.2 ps), the lanes' flops span 555.3 to 614.1 ps and the top's latest register is at 583.2 ps; the top's spread without that tap was not read (735.4 ps and 446.6 ps in top-route-15) | top-eco-21 (6_final) | 3ed7e8e |
| Flat tx_fclk insertion at its pin, SS (checks/) | 714 ps at most | 444.2 ps | top-eco-21 (6_final) | 3ed7e8e |
| Output pin-to-pin skew (checks/) | 60 ps at most | 49.8 ps at SS, 20.9 ps at FF | top-eco-21 (6_final) | 3ed7e8e |
| Flat timing, both routed netlists (checks/) | slack at least 0 | func setup -9.38 ps (SS), func hold -17.46 ps (FF), shift hold -34.34 ps (SS, rx_frame to the lanes' capture flops) and -58.73 ps (FF), open (-1,333.7 ps setup in top-route-15) | top-eco-21 (6_final) with lane-eco-20 | 3ed7e8e |
| Static IR drop summed over the levels (checks/) | 2.5% per rail | 1.15% VDD, 1.29% VSS | lane-eco-20, top-eco-21 (6_final) | 3ed7e8e |
| Scan shift simulation, lane netlist after its ECO (make scan-sim) | every chain flushes | pass, 5 chains, 82 s | lane-eco-20 | 1a741e6 |
| Scan enables and scan ports in functional mode (checks/scan_select.py) | SE at 0, scan ports reach chain ends only | pass: lane 6,980 of 6,980 scan flops (lane-eco-20), top 6,388 of 6,388 (the top's 6_final netlist, top-eco-21) | lane-eco-20, top-eco-21 | 3ed7e8e |
| SLVT share (checks/) | 28% at most | 6.72% overall (lane 6.31%, top 9.31%), routed | top-eco-21 (6_final) with lane-eco-20 | 3ed7e8e |
| Channels between lanes (checks/) | 12 um at most | 4.32 um, routed | top-eco-21 (6_final) | 3ed7e8e |
| Top setup, routed, func, SS (signoff) | slack at least 0 | -10.9 ps (4 endpoints, TNS -29.0 ps, u_lane_0/row_valid to u_beam_path.front_profile through two delay cells of the shift pass), open; -214.8 ps in top-route-15 | top-eco-21 (6_final) | 3ed7e8e |
| Top hold, routed, func, FF (signoff) | slack at least 0 | -17.5 ps on 21 endpoints (axi_clk to core_clk), open | top-eco-21 (6_final) | 3ed7e8e |
| Top hold, routed, shift, SS and FF (signoff) | slack at least 0 | -6.3 ps on 1 endpoint at SS, -58.7 ps on 1,203 at FF; output hold -27.4 ps at FF (s_axi_arready), open | top-eco-21 (6_final) | 3ed7e8e |
| Top slew and capacitance (signoff) | Liberty's limits | 337 pins over the slew limit at SS (worst 459.8 ps), 1 over the capacitance limit at FF, open | top-eco-21 (6_final) | 3ed7e8e |
| Top static IR drop (signoff) | 1.5% (the top's share) | 0.90% VDD, 1.08% VSS, on M8 straps at 10.8 um (1.79% and 1.43% in top-route-15) | top-eco-21 (6_final) | 3ed7e8e |
| Top DRC (signoff, 402 of 2,006 windows) | 0 beyond a stock block's classes | 0 (763 in top-route-13) | top-eco-21 (6_final) | 3ed7e8e |
| Lane whole signoff run (--record) | SIGNOFF PASS | SIGNOFF PASS, 26 passed; every slack item of both modes at SS, TT and FF met, routing and DRC pass (25 min at -j 8, beside the top's global routing) | lane-eco-24 | c839307 |
| Top whole signoff run (--record) | SIGNOFF PASS | SIGNOFF OPEN, 25 passed; open: slack, clocks, electrical, levels (the routed database before its ECO, 86 min at -j 10) | top-eco-21 (6_final) | 3ed7e8e |
| Top detailed-routing violations | 0 | 0 (78.5 min at 14 threads, 26.5 GB) | top-eco-21 | 3ed7e8e |
| Top timing ECO (flow/top_eco.tcl) | routed, 0 violations | stopped: 697 routing violations among the accumulator RAM columns and two overlapping cells; results not written | top-eco-21 | 3ed7e8e |
| Top timing ECO (flow/top_eco.tcl), every net routed anew | routed, 0 violations | 0 violations (76 min, 25.7 GB); by its estimate setup +7.4 ps at SS, functional hold -11.1 ps at FF (4), shift hold -47.1 ps (30); the database was lost before `signoff` read it | top-eco-22 | dbe7dce |
| Top global routing with the new grid | no overflow | 0 after 5 extra iterations (28 with a 20% slew margin in top-route-14) | top-route-15 | ae1fa51 |
| Top LVS, equivalence, gate-level bench, RTL match (signoff) | pass | pass | top-eco-21 (6_final) | 3ed7e8e |
| Scan shift simulation, routed top netlist with the lanes' after the ECO (make scan-sim) | every chain flushes | pass, 48 chains, 426 s (the top's 6_final netlist) | top-eco-21 with lane-eco-20 | 3ed7e8e |
| Lane global routing overflow | 0 | 0 (M2 49.8% used) | lane-grt-11 | b3b4f96 |
| Top global routing overflow | 0 | 0 (8.06% of the tracks) | top-eco-21 | 3ed7e8e |
| Top on lane-eco-20, after global routing (flow/report_timing.tcl, one corner, placement parasitics, clock wires on M5) | slack at least 0 | setup -37.6 ps at SS (13 endpoints, TNS -0.27 ns), hold +18.4 ps at FF, shift hold -21.9 ps at FF; 0 overflow with clock nets on M5 to M7; not yet routed | top-grt-20 | 1bc7cdd |
| Lanes' core_clk pins from the top's port, SS (corridor trunk, flow's estimate) | equal branches | 360.3 to 361.2 ps over the eight lanes | top-grt-20 | 1bc7cdd |
| Top registers after the tree, SS (registers' H-tree, make top-clock-arrivals) | flat skew 100 ps, insertion 595 ps | ungated 572.4 to 594.9 ps (p5 to p95), latest 602.8 ps, memories up to 631.8 ps; lane flops 585.6 to 615.3 ps; estimated flat skew 75.3 ps (145.6 ps with the builder's tree in top-grt-18); insertion over 595 ps at the memories and the lanes' latest flops | top-grt-20 | 1bc7cdd |
| Lanes' scan_clk pins against their core_clk pins in shift mode, SS (scan trunk, flow's estimate) | one arrival, as the lane's sign-off times them | 497.0 against 504.0 ps | top-grt-20 | 1bc7cdd |
| Lane capture clock latency, SS | short first branch | 47 ps (was 295 ps) | lane-cts-10 | dc2dde1 |
| Lane core_clk latency, SS | within 250 ps of the 595 ps flat budget | 108 to 242 ps (134 ps apart) | lane-cts-10 | dc2dde1 |
| Lane utilization (checks/) | 58% | 59.07% after the ECO, on the goal outline (68.6% on the old outline in lane-eco-14) | lane-eco-20 | 1a741e6 |
| Lane outline | strip, the frozen goal | 157.248 x 66.96 um | lane-eco-20 | 1a741e6 |
| Top outline | about 1.75:1 | 314.928 x 550.8 um (1.75:1) | top-place-9 | b3b4f96 |
| Snapshot period (bench) | 68.5 cycles at most | 68.0 | bench, workload | f75e600 |
| Latency (bench) | 72 cycles at most | 44 to 45 | bench, all runs | f75e600 |
| Latency spread (bench) | 1 cycle at most | 1 | bench, all runs | f75e600 |
| Coverage, top | 90% of lines and branches | 99.0% lines, 97.4% branches | signoff coverage | f75e600 |
| Coverage, lane | 90% of lines and branches | 98.8% lines, 96.6% branches | signoff coverage | f75e600 |
| Mutants, top | caught or argued | 28 of 30 and 18 of 20 caught, 4 argued unobservable | signoff mutants | f75e600 |
| Mutants, lane | caught or argued | 29 of 30 and 18 of 20 caught, 3 argued unobservable | signoff mutants | f75e600 |
| Bench CPU time | 40 s | 25.6 s (top), 25.8 s (lane), from 55 s | signoff bench, whole runs (bench-15) | 18cf6bd |

The figures marked checks/ come from the project's own scripts (`make checks`), each with one corner loaded at a time. Those of run top-eco-21 read the routed top before its ECO (6_final) with the lane of run lane-eco-20 after its ECO; the rows still marked top-route-15 were not read again. The lane's own rows are of run lane-eco-20, and the routed top's signoff rows are of run top-eco-21 before its ECO.

## Status

RTL freeze: the RTL of both levels is frozen at this commit. From here on an RTL change needs a reason from a report, a review or a failing test. The lane's RTL has changed once since, in commit 18cf6bd, for the bench time that the sign-off report gave (55 s against 40 s); the synthesized hardware did not change (runs/bench-15.rst). The die-area goal frozen with it is the outline that gives the routed lane 58% utilization: 157.248 x 66.96 um (10,529 um2) for `bf_lane` and 334.8 x 585.36 um (195,979 um2) for `bf_top` (doc/plan.rst, floorplan). The lane's floorplan has been built on that goal since run lane-eco-18 (59.07% after its ECO in runs lane-eco-18 and lane-eco-20), and the top's floorplan generator derives the goal's top outline from it.

Closed: the specification, the review table, the reference model, the RTL of both levels, the testbench (all twelve runs pass, coverage above 90% at both levels, 25.6 s of bench time at the top), constraints for both modes at both levels, scan chains stitched at both levels with a port buffer at every scan input, both levels through routing, fill and GDS (runs lane-eco-20 and top-eco-21), every slack item and the clock slew of the lane, a whole `signoff` run recorded at each level, the DRC of both levels, the static IR drop of the top (run top-eco-21) and summed over the levels, the scan shift simulation of every chain of both routed netlists, and the top's LVS, equivalence, gate-level bench, structure and crossings checks.

Open: the lane's slew at two pins (3.1 ps over Liberty's limit at SS, to be mended by a slew pass in its ECO or a slew margin in its repairs); the top's slack (setup on four lane-to-beam-path paths that carry delay cells of the shift pass, functional hold from the axi_clk registers, shift-mode hold), clock slew (3 pins) and slew (337 pins at SS), all from the routed database of run top-eco-21 before its ECO; the top's timing ECO, whose routing ended with 0 violations in run top-eco-22 but whose database was lost before sign-off read it; and the project's flat checks that miss (flat timing, core_clk insertion and skew, and the per-lane capture skew, 173.6 ps at SS with the lane of run lane-eco-20). The flow's shift-mode passes read the kit's clock-gate Liberty, whose conditional falling arc lets no clock through the gates in that mode, so they never time the hops into gated registers; sign-off reads the arc without the condition (runs/lane-eco-14.rst). The ECO stages of both levels (flow/eco.tcl, flow/top_eco.tcl) read that arc as sign-off does. The top's registers hang on an equal-arm H-tree built ahead of the tree builder (flow/register_tree.tcl, run top-cts-19), and the core_clk corridor trunk to the lanes and a second trunk to the lanes' scan_clk pins are built by flow/core_trunk.tcl after the tree (runs top-cts-19 and top-grt-20). Every item that the command judges and that is not met stands in `signoff/pending` with its figure and cause, and so does every project figure that misses.

## Layout of the repository

The folders are listed below.

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), review table (`design_review.rst`), figures |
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
make top                 # top to GDS on the lane's routed views, its timing ECO (7_eco) and the repair on its routed wires (8_eco)
make top-eco             # the top's timing ECO on its routed database (7_eco)
make top-eco-launch      # slew, setup and hold repaired on the routed and extracted 7_eco (8_eco)
make signoff             # both levels to GDS, signoff at each, scan and reset simulations, checks/
make scan-sim scan-select reset-x   # scan shift simulation, scan enables and ports, four-state reset simulation
make lane-place-timing top-place-timing   # slack per mode and corner of the placed levels
make top-clock-arrivals  # core_clk arrival at every top register, gate and memory after the tree, and a map
make pictures            # doc/figures from the placed databases
```

The hand-off views of the lane are `bf_lane.lef`, `bf_lane_{slow,fast,typical}.lib`, `7_eco.v`, `7_eco.spef`, `7_eco.gds` and `7_eco.sdc` in `build/bf_lane/results/asap7/bf_lane/base/` (the ECO keeps the LEF abstract of `6_final`); the top's are `7_eco.*` in the same place under `bf_top`. The top's sign-off configuration takes its results folders and both layouts as variables (`-D top_results=...`, `-D lane_results=...`, `-D layout=6_final`, `-D lane_layout=6_final`), and the lane's takes `-D layout=6_final` for the layout before its ECO. The top is built on the lane's routed views from synthesis on, because a top balanced to the lane's clock latency before routing meets a different latency in the final views. The OpenROAD steps of both levels run at 14 threads (`NUM_CORES`, `TOP_CORES`), each pinned; runs up to lane-eco-16 built the lane at 8. A second build of the lane from commit 18cf6bd at 8 threads matched the first in every cell position and connection up to the clock tree, and its detailed routing then took another course from the same guides (9,504 against 9,577 violations after the first pass), so routed results do not repeat bit for bit.

`build/` holds every result and is not kept in the repository.

## Test command

```
make ci
```

It runs the model tests and case checks, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the lane through global placement (with its scan chains stitched) with its constraint, placement and supply checks and the floorplan check, the top's synthesis, and `signoff run --early` at both levels. Its last line counts the items that passed and failed. `.ci/run` on a clean clone of commit e24a882 with an empty HOME gave `14 passed, 0 failed` in 18.2 minutes on this machine (15 cores), beside a detailed routing of the top at 14 threads (8.9 minutes for commit c711434 on an idle machine). `.ci/run` installs what is missing and runs it.
