===============================================================================
top-finish-34: the last ECO with the slice clock gates cloned, not routed clean
===============================================================================

.. image:: figures/top-finish-34.png

Run top-finish-34 took 12_eco of run top-repair-31 through ``make
top-eco-finish`` at commit 1e4aa6b (14 threads), with the lane of run
lane-eco-33. That commit adds a first part to the stage, 13_0_gates
(flow/gate_clones.tcl, run from flow/top_eco_clock.tcl), and takes the early
tap to 13 steps. Detailed routing of the result ended with 572 violations of
the router's own count, and its sign-off failed on setup (-1.7 ps), shift hold
(-19.5 ps) and one slew, so the layout is not taken: the layout of record stays 13_eco of run
top-finish-33, and commit 1e4aa6b's stage is kept in the history only; the
next commit puts ``make top-eco-finish`` back as it was. The picture shows the
placement density of this run's 13_eco.

Cause
=====

The latest core_clk sinks of 13_eco (run top-finish-33) are the accumulator
slices' 256 slice_value flops. A timing session outside the flow (OpenSTA on
13_eco with the top's own views and its extracted parasitics, SS) read them
at 644.5 to 742.6 ps, against 620.7 ps for the latest other register (a RAM's
read_data flop) and 595.4 to 618.0 ps at the eight accumulator RAMs. Each
slice's one clock gate (ICGx1) reaches its 32 flops, spread over about 330 um
of the column beside the RAMs, through four buffer levels, and its clock
input comes through three buffers of its own from the register tree. The
setup into slice_value (+3.2 ps at SS) relied on that late clock, and the
paths from capture_select held hold cells (up to six, about 250 ps at SS on
g_slice[5].slice_value[15]/D) whose hold the same late clock had made
needless. Rebuilding each gate's subtree as one buffer driving the flops
(tried in that session) left 330 um nets with over 300 ps of slew; hanging
copies of the gate on the register tree's existing nets one level above its
leaves left the slices at 590 to 668 ps.

Change
======

13_0_gates, functional mode at SS and FF in one session:

- each gate's flops in groups of at most 4 within 50 um, a copy of the gate
  (ICGx3) at each group's centre, 80 copies; the old gates, their 73 buffers
  and 16 dummy loads, and 5 buffers in front of them that then drove nothing
  taken down;
- the copies in clusters of at most 6 within 20 um, each behind a BUFx12f (27
  in all) whose input is the pin of least arrival plus 1 ps a micron, within
  40 um, on the register tree's nets two levels above its leaves;
- the copies' enable and scan enable pins behind BUFx4f buffers in groups of 4
  within 40 um, and those behind a BUFx12f;
- 107 hold cells out of 129 register pins' setup paths below 30 ps, where the
  hold through the cell less its fast delay kept 20 ps;
- 29 BUFx2 steps in front of copies whose flops still missed 30 ps of setup,
  up to 630 ps at SS.

Then the stage's own parts: no leaf split, 13 early tap steps (128.7 ps on
estimates), 2 threshold swaps for slew, hold lists of 1,163 shift-mode and 302
functional endpoints below 15 ps, and in the insert step setup -38.5 to +14.6
ps on estimates and 1,291 delay cells on 1,466 paths.

Result
======

================================ ===========================================
Step                             Result
================================ ===========================================
13_0_gates, estimates            setup -155.7 ps at SS after the copies,
                                 -38.5 ps after the hold cells and steps
                                 (g_slice[5].slice_value[7]/D)
Insert step, estimates           setup +14.6 ps, hold +33.9 ps at SS, 0
                                 endpoints below the setup margin
Detailed routing                 29.3 min, peak 28.0 GB; 10,526, 841,
                                 11,671, 1,449, then 572 violations for the
                                 last six iterations
================================ ===========================================

The 572 violations (13_eco_drc.rpt: 278 metal spacing, 136 shorts, 85 cut
spacing, 54 end-of-line keep-out, 10 end-of-line spacing, 8 recheck, 1 cut
short) lie mostly in the slice column (x 280 to 300 um); 206 of their sources
are VDD or VSS, 72 are the copies, their feed nets or their input buffers,
and many are the register tree nets that took a feed buffer. Why they did
not move was not traced.

The project's checks on this 13_eco, whose DRC fails, with the lane of run
lane-eco-33 (checks/run_checks.py with the stage 13_eco, every check but the
IR drop, which was stopped when the layout was set aside):

=================================== ===================== =====================
Check                               top-finish-33         this run
=================================== ===================== =====================
core_clk insertion SS (595 ps)      707.25 ps             604.50 ps (latest
                                                          g_slice[1]
                                                          .slice_value[8])
core_clk skew SS (100 ps)           278.97 ps             114.49 ps (earliest
                                                          the output flops'
                                                          tap, 490.01 ps)
tx_fclk insertion SS (714 ps)       566.27 ps             628.00 ps
Capture skew, worst lane, SS / FF   10.89 / 5.03 ps       10.89 / 5.03 ps
Flat func setup SS / hold FF        +3.19 / +9.95 ps      -1.72 / +11.54 ps
Flat shift hold SS / FF             +76.19 / -1.80 ps     +62.77 / -1.29 ps
Output skew SS / FF (60 ps)         17.18 / 3.60 ps       17.13 / 3.58 ps
SLVT share overall                  10.39%                10.35%
=================================== ===================== =====================

The flat setup miss is capture_select[0] to g_slice[5].slice_value[7]/D.
``make scan-sim`` could not run on this netlist: its cell models have no
ICGx3_ASAP7_75t_R (verilator, MODMISSING).

``signoff run signoff/bf_top.toml --record -j 10`` on this 13_eco (commit
1e4aa6b, beside the checks, 44 min); the rows it wrote into runs/signoff.csv
were put back to those of the layout of record (run top-finish-33), and its
figures that differ are setup -1.722 ps, hold -19.524 ps, cell area 7,771.2
um2, power 225.364 mW::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 1 pins over; worst eco_gate_input1_trunk19628/A 0.366 ns (at most 0.32)
   FAIL  slack        40 of 42 items passed
           fail setup/func/SS: -0.001722 ns (at least 0), u_link_out.u_accumulators.capture_select[0]$_SDFF_PP0_/QN to u_link_out.u_accumulators.g_slice[5].slice_value[7]$_DFF_P_/D; 1 of 16417 endpoints miss
           fail hold/shift/FF: -0.019524 ns (at least 0), u_link_out.u_accumulators.g_slice[2].slice_value[16]$_DFF_P_/QN to u_link_out.u_accumulators.g_ram[7].u_ram.u_macro/wd_in[80]; 12 of 9639 endpoints miss
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL bf_top (not signed off): 27 passed; failed: slack, electrical

The slew miss is the input of a scan enable trunk buffer (net6464 took 41
copies' pins behind 17 buffers), on a wire that the stage had estimated; the
shift hold misses are slice flops to RAM inputs, listed above the 15 ps
margin on estimates and faster once routed. Equivalence, LVS, the gate-level
bench, IR drop and the routing check passed.

Repair pass on this layout (14_eco)
===================================

The repair's steps of flow/top_eco_fix.tcl were then run once more on this
13_eco by hand, with the stage's margins (hold 15 ps, setup 30 ps, setup
repair 10 ps; copy of 13_eco as 13g_eco, ECO_FIX_FROM=13g_eco,
ECO_FIX_TO=14_eco), outside ``make``, at commit 07de1fc (14 threads):

================================ ===========================================
Step                             Result
================================ ===========================================
Lists                            shift mode SS and FF: 322 endpoints below
                                 15 ps; functional FF: 4
Insert                           setup -1.7 to +11.3 ps on the estimate; the
                                 slew at eco_gate_input1_trunk19628/A kept
                                 (its driver a BUFx24, no larger size);
                                 320 delay cells
Detailed routing                 about 45 min; 3,436, 322, 4,855, then 251
                                 violations for its last iterations
================================ ===========================================

``signoff run signoff/bf_top.toml --only slack,electrical -D layout=14_eco``
(own --out, not recorded)::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 1 pins over; worst eco_gate_input1_trunk19628/A 0.3988 ns (at most 0.32)
   PASS  slack        42 of 42 items passed

Its slacks: setup +9.9 ps at SS, functional hold +15.2 ps at FF, shift hold
+0.9 ps at FF. The project's checks on 14_eco (clock_tree, flat_timing):
core_clk insertion 604.70 ps, skew 114.65 ps, tx_fclk 628.04 ps, flat setup
+9.88 ps at SS, flat shift hold at FF -1.31 ps (inside the lanes, as before).
What stands between 14_eco and sign-off is the one scan enable pin: the
gates part put the trunk buffer of 41 copies' scan enable pins at their
centre, far from the net's BUFx24 driver, and the placement estimate that
repair_design reads kept the wire under the limit. The whole sign-off, the
other checks and the scan bench were not run on 14_eco.

What is open
============

- The cloned gates bring core_clk insertion to 604.50 ps and skew to 114.49 ps
  on this layout, but it does not route clean; the layout of record keeps
  707.25 ps and 278.97 ps (signoff/pending).
- Before this stage can be taken: the slew at the scan enable trunk buffer
  (the trunk buffer beside the net's driver, or a repeater on that wire), the
  second repair pass in the stage, the router's own violations in the slice
  column traced, and an ICGx3 model for the scan shift bench; then the whole
  sign-off and checks.
