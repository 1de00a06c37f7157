# ============================================================================
# bf_lane.toml
# Sign-off configuration of the lane partition
# ============================================================================

include = "signoff/bf_lane.limits.toml"
design  = "designs/bf_lane.json"

# ----------------------------------------------------------------------------
# Flow results
# ----------------------------------------------------------------------------

# The routed layout before the ECO is judged with -D layout=6_final
[vars]
results = "build/bf_lane/results/asap7/bf_lane/base"
layout  = "7_eco"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/$layout.odb"
gds   = "$results/$layout.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bf_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bf_lane.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the lane, derived in its functional SDC
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Link pins: the top's 320 ps window less 20 ps for its own port buffers and routes
[[timing.port]]
name       = ["rx_frame", "rx_data*"]
modes      = ["func"]
input_ns   = [0.30, 0.70]
both_edges = true
against    = "pin"

# Core side: 60% of the period is the top's, from and to flops beside the lane
[[timing.port]]
name      = ["core_rst_n", "link_reset", "row_*", "link_locked", "eb_error", "cfg_*", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.565]
output_ns = [0.0, 0.565]

# Shift: a fifth of the scan period outside. The functional inputs reach only
# scan flop D pins in this mode and are bounded as asynchronous inputs
# (constraints/bf_lane.shift.sdc, port budgets)
[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = ["scan_out[2]", "scan_out[3]", "scan_out[4]"]
modes     = ["shift"]
output_ns = [0.0, 2.0]

# The core-side outputs and the core_clk tree's two chains leave flops on that
# tree for a top on the same tree. In shift, scan_clk drives both the core_clk and
# the link trees, and the mean of all its registers lies on the later link tree, so
# these outputs are timed from the clock pin instead (constraints/bf_lane.shift.sdc,
# port budgets)
[[timing.port]]
name      = ["row_valid", "row_data*", "row_ready", "row_first", "link_locked", "eb_error", "cfg_rdata*", "scan_out[0]", "scan_out[1]"]
modes     = ["shift"]
output_ns = [0.0, 2.0]
against   = "pin"

# The ten capture flops hang on a buffer of their own at the root of the rx_fclk
# tree, ahead of the balanced branches, so that the link's hold window is met
# without delay cells on the data pins (flow/post_cts.tcl, EARLY_CLOCK_SINKS)
[[timing.offset]]
name   = ["u_capture.*"]
reason = "capture flops clocked from an early buffer at the rx_fclk root for the link's hold window"

# ----------------------------------------------------------------------------
# Memories of the top's RTL, which the lane's bench runs around it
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

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The Gray pointer's top bit equals the binary count's, and synthesis keeps
# one flop (write_binary) for both
[[crossing]]
scheme = "synchroniser"
from   = ["u_buffer.write_gray_rise*", "u_buffer.write_gray_fall*", "u_buffer.write_binary*"]
reason = "Gray row pointer, rising and falling-edge copies, into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["link_running*", "u_aligner.locked*", "u_aligner.slip*"]
reason = "link-domain state levels (running, lock, slip), each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["link_reset_request_n*"]
reason = "registered core reset and link_reset, into the link domain's reset synchronizer"

# The three scan chains of the rx_fclk tree end on scan_out ports that the functional
# constraints time on core_clk. Scan data moves only in shift mode, where every flop
# runs on scan_clk. Which buffer or capture flop ends each chain follows the
# placement, so this entry comes ahead of the buffer rows' own.
[[crossing]]
scheme = "other"
from   = ["u_buffer.*", "u_capture.*"]
to     = ["scan_out*"]
reason = "last flop of an rx_fclk scan chain to its scan_out port, used in shift mode only"

[[crossing]]
scheme = "qualified"
from   = ["u_buffer.g_row*row_samples*", "u_buffer.g_row*row_flag*"]
reason = "buffer rows, read only after the synchronized row pointer shows them written"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0 }
stage  = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis"
