# ============================================================================
# bf_top.toml
# Sign-off configuration of the beamformer top
# ============================================================================

include = "signoff/bf_top.limits.toml"
design  = "design.json"

# About 202,000 instances with the lanes, so every tool gets four times its time-out
patience = 4

# axi_clk rises with every other core_clk rising edge, from the same reference
related_clocks = [["axi_clk", "core_clk"]]

# ----------------------------------------------------------------------------
# Flow results
# ----------------------------------------------------------------------------

# A run of an earlier layout can be judged from a copy of its results folders, the
# routed top before its ECO with -D layout=6_final, and the repair on the ECO's
# routed wires (flow/top_eco_launch.tcl) with -D layout=8_eco, the ECO with
# -D layout=7_eco
[vars]
top_results  = "build/bf_top/results/asap7/bf_top/base"
lane_results = "build/bf_lane/results/asap7/bf_lane/base"
lane_layout  = "7_eco"
layout       = "14_eco"

[files]
synth = "$top_results/1_2_yosys.v"
odb   = "$top_results/$layout.odb"
gds   = "$top_results/$layout.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bf_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bf_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# Scan ports in the functional mode, where they carry no data: half a period outside
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Shift: a fifth of the scan period outside. The functional inputs reach only
# scan flop D pins in this mode and are bounded as asynchronous inputs
# (constraints/bf_top.shift.sdc, port budgets)
[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = ["s_axi_awready", "s_axi_wready", "s_axi_arready", "s_axi_bresp*", "s_axi_bvalid", "s_axi_rdata*", "s_axi_rresp*", "s_axi_rvalid", "scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 2.0]

# The output link flops sit on an early tap in every mode, so their pins change
# about 250 ps before the tree's mean arrival. No receiver of the link is clocked
# during shift.
[[timing.port]]
name      = ["tx_data*", "tx_fclk"]
modes     = ["shift"]
output_ns = [0.3, 2.0]

# The output link flops hang on a buffer of their own beside the east pins, ahead
# of the balanced tree, so that the forwarded clock stays within its insertion
# limit and its data are matched to it by structure (flow/post_cts.tcl)
[[timing.offset]]
name   = ["u_link_out.tx_fclk*", "u_link_out.tx_data*"]
reason = "output link flops clocked from an early tap beside the east pins for the tx_fclk insertion limit"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "bf_lane"
lef  = "$lane_results/bf_lane.lef"
gds  = "$lane_results/$lane_layout.gds"
lib  = { slow = "$lane_results/bf_lane_slow.lib", typical = "$lane_results/bf_lane_typical.lib", fast = "$lane_results/bf_lane_fast.lib" }

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "axi_rst_n"]
reason = "asynchronous reset pins, each into its own reset synchronizer"

# The lanes' link-tree scan chains (their scan_in and scan_out 2 to 4) hang on the
# top's scan ports, which the functional constraints time on core_clk. Scan data
# moves only in shift mode, where every flop runs on scan_clk.
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_lane_*.scan_in"]
reason = "scan input port to the first flop of a lane's link-tree scan chain, used in shift mode only"

[[crossing]]
scheme = "other"
from   = ["u_lane_*.scan_out"]
to     = ["scan_out"]
reason = "last flop of a lane's link-tree scan chain to its scan output port, used in shift mode only"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# The slave answers every transfer with OKAY or SLVERR, so bit 0 of each response is 0
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "AXI4-Lite responses are OKAY or SLVERR only, whose low bit is 0"

# Registers are 32-bit words
[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the register map has only 32-bit registers, so the byte address bits are not decoded"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0 }
stage  = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis"
