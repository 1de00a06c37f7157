# Anianiau-BF receive beamformer

Anianiau-BF is the receive beamformer of an ionospheric imaging radar receiver, taken from SystemVerilog RTL to GDS in the ASAP7 kit at 1.0625 GHz. Eight hardened lane partitions (`bf_lane`) each capture one digitizer's DDR link, correct the gain and phase of eight subarrays and run an 8-point row FFT. The top (`bf_top`) corner-turns the rows in SRAM, runs the column FFT, rotates and gates 64 beams, forms lag products over an integration and sends gates and lag dumps on one 4-pin DDR output link. The top holds 21 SRAMs.

![Placed top, cell density](doc/figures/top_placed.png)

The picture shows the cell density of the placed top (run top-place-8): the eight lanes along the west edge, the corner-turn banks and the beam path east of them, and the lag accumulators in two columns at the east side.

The design is not signed off. Both levels have been placed, the lane has been through its clock tree, and nothing has been routed. The full `signoff` run has not been made at either level.

## Targets and results

The table below gives each target with its limit, the measured result and the run in `runs/` that measured it. Slack before the clock tree is with ideal clocks at the slow corner (SS), with scan flops, clock gates, 5% OCV derates and clock uncertainty in.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Lane cells at synthesis | about 23,000 | 22,709 (EB_DEPTH 16) | lane-place-8 | b66644b |
| Top own cells at synthesis | about 18,000 | 30,027, over the plan | top-place-8 | ed879e8 |
| Lane placed setup, func, SS | slack at least -47 ps | +116.5 ps | lane-place-8 | b66644b |
| Top placed setup, func, SS | slack at least -47 ps | -17.1 ps | top-place-8 | ed879e8 |
| Top placed setup, shift, SS | slack at least -47 ps | +887.4 ps | top-place-8 | ed879e8 |
| Lane placed setup, shift, SS | slack at least -47 ps | +2,775.8 ps | lane-place-8 | b66644b |
| Lane utilization | 58% | 57.9% | lane-place-8 | b66644b |
| Lane outline | strip | 134.78 x 58.32 um | lane-place-8 | b66644b |
| Top outline | about 1.75:1 | 295.06 x 516.24 um (1.75:1) | top-place-8 | ed879e8 |
| Snapshot period (bench) | 68.5 cycles at most | 68.0 | bench, workload | ed879e8 |
| Latency (bench) | 72 cycles at most | 44 to 45 | bench, all runs | ed879e8 |
| Latency spread (bench) | 1 cycle at most | 1 | bench, all runs | ed879e8 |
| Mutants caught, top | 26 of 30 and 14 of 20 | passed; of 6 survivors, 2 now caught, 4 not observable | CI, mutants | 507d9c6 |
| Mutants caught, lane | 26 of 30 and 14 of 20 | passed, 5 survivors open | CI, mutants | 507d9c6 |

Capture skew, clock skew and insertion delay, IR drop, routing, DRC and LVS are not measured yet, because no level has been routed.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`), the reference model, the RTL of both levels, the testbench (all eleven runs pass), constraints for both modes at both levels, the flow through placement at both levels, scan stitching and its shift simulation, and the reset X simulation.

Open: the lane's global routing after the elastic-buffer rework, clock trees and routing of both levels, the full sign-off run, the surviving mutants listed in the mutant reports, and the bench time (about 100 s for all runs, against 40 s). Open items that a full `signoff` run will judge stand in `signoff/pending`.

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
| `flow/` | OpenROAD-flow-scripts configuration, hooks, floorplan generator, scan stitching and checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table and run records |

## Tools

The project needs these installed tools: the `signoff` command, which is the project's sign-off; OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`, with its ASAP7 platform); Verilator; Icarus Verilog; and Python 3 with NumPy and pytest. The ASAP7 platform provides the cells and the SRAM views, and no kit file is kept in the repository.

## Building

One command rebuilds each stage from the committed files, and a stage reruns when the content of its inputs changes:

```
make lane-place          # lane through placement (synthesis, floorplan, scan flops, grid)
make lane-views          # lane timing views and abstract, after its clock tree
make top-place           # top through placement, with the lanes as macros
make lane-place-timing top-place-timing   # slack per mode and corner
make pictures            # doc/figures from the placed databases
```

`build/` holds every result and is not kept in the repository.

## Test command

```
make ci
```

It runs the model tests and case checks, `signoff run --only lock,design,bench,mutants` at both levels, the lane through global placement with its constraint, placement and supply checks and the floorplan check, the top's synthesis, and `signoff run --early` at both levels. Its last line counts the items that passed and failed. On a clean clone of commit 11fa4a9 it gave `12 passed, 0 failed` in 12 minutes on this machine (15 cores). `.ci/run` installs what is missing and runs it.
