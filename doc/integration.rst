===========================================
Anianiau-BF receive beamformer: integration
===========================================

.. sectnum::

Block
=====

``bf_top`` is delivered as one hard block. It contains eight placed copies of
the lane partition ``bf_lane`` and all 21 SRAMs. Its ports and registers are
specified in *Anianiau-BF receive beamformer: interface*, sections 2 and 5.

Clocks
======

The clocks at the pins are listed below.

============= ===== ============ =================================================
Clock         Dir   Period       Relation
============= ===== ============ =================================================
core_clk      in    941.18 ps    1.0625 GHz, the reference of the other clocks
axi_clk       in    1882.35 ps   core_clk / 2, rising with every other core_clk
                                 rising edge, high for one core period
rx_fclk_0..7  in    2000 ps      500 MHz from the core clock's reference, any
                                 phase
tx_fclk       out   3764.71 ps   core_clk / 4, two core cycles high and two low
scan_clk      in    10 ns        100 MHz, shift mode only
============= ===== ============ =================================================

``axi_clk`` must come from the same reference as ``core_clk`` and rise with
every other rising edge of ``core_clk``, because the constraints time the two
as one synchronous pair. The link clocks must be locked to that reference, so
that 32 link cycles last exactly 68 core cycles. Their phase is free, and they
are timed as asynchronous to ``core_clk`` and to each other.

Modes
=====

The block has two modes, set by the levels of ``test_mode`` and ``scan_en``.

====== ========= ======= ===================================================
Mode   test_mode scan_en Clocks driven
====== ========= ======= ===================================================
func   0         0       core_clk, axi_clk, rx_fclk_0 to rx_fclk_7
shift  1         1       scan_clk, also on rx_fclk_0 to rx_fclk_7
====== ========= ======= ===================================================

In shift the clock multiplexer at the root of every functional clock, in the
top and in each lane, selects ``scan_clk``. The lanes' multiplexers then ignore
``rx_fclk``, but the shift constraints time the lanes' link registers on
``scan_clk`` applied at the ``rx_fclk`` pins. The tester applies inputs and
strobes outputs within the first 2 ns of the scan period. No receiver of the
output link is clocked in shift. In func, ``scan_in`` and ``scan_out`` carry
no data.

Resets
======

Both reset pins are active low and asynchronous. Each is synchronized in the
top by two flops after the clock multiplexer, so it asserts at once and is
released on its own clock (``scan_clk`` in shift). The lanes' link domains
are also reset through CONTROL.LINK_RESET. The effect of each reset acting
alone is given below.

================ ================ ===============================================
Reset            Source           Effect
================ ================ ===============================================
core_rst_n       pin              The core domain and every lane reset. CONTROL,
                                  GATES, INTEGRATION, SHIFTS and the phase table
                                  keep their values. Core-side registers answer
                                  SLVERR while the reset is asserted.
axi_rst_n        pin              The AXI slave and CONTROL, GATES, INTEGRATION
                                  and SHIFTS return to their reset values, so
                                  RUN = 0 ends the alignment.
LINK_RESET[n]    CONTROL[15:8]    Lane n's link domain resets and its buffer
                                  empties, which ends the alignment. The other
                                  lanes and the core keep running.
================ ================ ===============================================

The full effect of each reset is given in *Anianiau-BF receive beamformer:
plan*, section 7.

Hand-off views
==============

Each level's views are in its flow results folder, named after the layout
that sign-off reads (``7_eco`` for ``bf_lane`` and ``14_eco`` for ``bf_top``).

============ ============================================ ============================================
View         bf_lane                                      bf_top
============ ============================================ ============================================
Folder       build/bf_lane/results/asap7/bf_lane/base     build/bf_top/results/asap7/bf_top/base
Layout       7_eco.gds                                    14_eco.gds
Netlist      7_eco.v                                      14_eco.v
Parasitics   7_eco.spef                                   14_eco.spef
Constraints  7_eco.sdc                                    14_eco.sdc
Abstract     bf_lane.lef                                  bf_top.lef
Liberty      bf_lane_slow.lib, bf_lane_typical.lib,       bf_top_slow.lib, bf_top_typical.lib,
             bf_lane_fast.lib                             bf_top_fast.lib
============ ============================================ ============================================

The ``.sdc`` beside each layout holds the functional constraints as the flow
wrote them. The abstract and the Liberty views are written by
flow/write_views.tcl, one corner a session. For ``bf_lane``, ``make`` writes
them from ``7_eco`` with its extracted parasitics (target lane-routed-views).
The top is built on them from synthesis on. For ``bf_top`` they are
written the same way from its sign-off layout (target top-routed-views).

The constraints of each mode are listed below. They hold the clocks, the case
analysis of ``test_mode`` and ``scan_en`` and the port budgets. Sign-off reads
them, with the layouts above, through signoff/bf_lane.toml and
signoff/bf_top.toml.

====== ============================== ==============================
Mode   bf_lane                        bf_top
====== ============================== ==============================
func   constraints/bf_lane.func.sdc   constraints/bf_top.func.sdc
shift  constraints/bf_lane.shift.sdc  constraints/bf_top.shift.sdc
====== ============================== ==============================
