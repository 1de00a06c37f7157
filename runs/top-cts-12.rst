===============================================
top-place-9, top-cts-9 to top-cts-12: top tree
===============================================

Top placement on the taller lanes (run top-place-9, die 314.928 x 550.8 um)
stopped in detailed placement:

::

   [WARNING DPL-0004] Placed in rows check failed (245).
   [ERROR DPL-0033] detailed placement checks failed.

The 245 cells were tap and edge cells. The rows of the 8.64 um gaps between
lanes lie under the hard blockages that keep those channels free of logic,
and tap insertion fills every row. flow/post_tapcell.tcl now removes tap and
edge cells from hard blockages, and placement completed.

The first tree (top-cts-9) left setup at -1,521.8 ps (TNS -104 ns) and hold at
-189.8 ps after repair. Three causes were read from the paths:

- Three scan chains of each lane run in its ``rx_fclk`` tree, so the scan
  ports met the lanes' link clocks across clocks, unconstrained by any
  exception (-581 to -878 ps on ``scan_out`` and the lanes' ``scan_in``). The
  functional constraints now exclude those crossings, which carry nothing
  while ``scan_en`` is 0.
- Repair padded both the forwarded ``tx_fclk`` and ``tx_data`` with delay
  cells (four HB4xp67 on the clock, three on each data bit), because with both
  corners loaded a generated clock's latency mixes them (the fast hold check
  reads the slow clock path). The output paths are now kept from repair as
  built (flop, inverter, port buffer), and the link flops' other loads, such
  as their scan successors, move to a buffer of their own.
- The builder delays the register tree by six buffers to match the lanes'
  inner latency, but not the clock-gated branches, which reached their flops
  up to 145 ps before the ungated registers (setup -237.9 ps at
  ``u_lag.u_formatter``, with hold cells on the same paths). After the tree,
  each gate whose flops are early now gets buffers ahead of its clock input
  (19 buffers on 11 gates in top-cts-11).

Run top-cts-11 still had setup at -439 ps. Its worst paths crossed from
``axi_clk`` (registers at 203 ps) to ``core_clk`` (528 ps), where hold repair
had put up to twelve delay cells in series. The ``axi_clk`` tree is now
delayed at its port until its registers' mean arrival matches that of the
core registers (``MATCHED_CLOCKS``), which is the plan's matched tree.
