# ============================================================================
# bf_lane.func.sdc
# Lane partition constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 941.18
set link_period 2000.0

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# Digitizer link clock
create_clock -name rx_fclk -period $link_period [get_ports rx_fclk]
set_clock_uncertainty -setup 50 [get_clocks rx_fclk]
set_clock_uncertainty -hold  50 [get_clocks rx_fclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the root multiplexer passes rx_fclk, not scan_clk
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop and clock gate takes its functional input
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports *]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Core interface (east edge)
# ----------------------------------------------------------------------------

# Every core-side port is registered inside the lane. The top drives and
# samples it from flops beside the lane, or from one flop routed along the
# lane column for row_release and the shared cfg bus. The top is given 60% of
# the period (565 ps), which covers about 70 ps of clock-to-output at SS and
# up to 400 um of buffered route. The lane keeps the other 376 ps, less the
# 30 ps setup uncertainty, for its port buffer and register. Minimum delays
# are 0 against the mean clock arrival, so the lane meets hold on its own.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set core_outside   565
set core_inputs    [get_ports {core_rst_n link_reset row_release row_discard cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set core_outputs   [get_ports {row_valid row_data[*] row_ready row_first link_locked eb_error cfg_rdata[*]}]

set_input_delay  {*}$core_reference -max $core_outside $core_inputs
set_input_delay  {*}$core_reference -min 0             $core_inputs
set_output_delay {*}$core_reference -max $core_outside $core_outputs
set_output_delay {*}$core_reference -min 0             $core_outputs

# ----------------------------------------------------------------------------
# Digitizer link (west edge)
# ----------------------------------------------------------------------------

# Data and frame are valid from 320 ps before to 320 ps after each rx_fclk
# edge at the top's pins. The top's port buffers and routes to the lane may
# add 20 ps between clock and data, so the lane pins see 300 ps each side.
set link_inputs [get_ports {rx_frame rx_data[*]}]

set_input_delay -clock rx_fclk -max 700                        $link_inputs
set_input_delay -clock rx_fclk -min 300                        $link_inputs
set_input_delay -clock rx_fclk -max 700 -clock_fall -add_delay $link_inputs
set_input_delay -clock rx_fclk -min 300 -clock_fall -add_delay $link_inputs

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# Scan data has no function here, but the ports keep the core budget so that
# every path stays timed
set_input_delay  {*}$core_reference -max $core_outside [get_ports {scan_in[*]}]
set_input_delay  {*}$core_reference -min 0             [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference -max $core_outside [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0             [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Link to core: the Gray row pointer and the lock, slip and running levels
# enter two-flop synchronizers, and buffer rows are read only after their
# pointer has crossed. One core period on each path keeps the pointer bits
# within one step of each other.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_fclk] -to [get_clocks core_clk]
# The two clocks have no fixed phase, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks rx_fclk] -to [get_clocks core_clk]

# Core to link: the registered core reset and link_reset assert the link
# domain's reset synchronizer at once, and it releases on rx_fclk
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_fclk]
# The two clocks have no fixed phase, so a removal or hold check has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fclk]

# Scan ports: scan_en is held at 0 in this mode (case analysis above), so no
# SI pin is selected and the link scan chains (scan_in and scan_out 2 to 4),
# which cross between core_clk, on which these ports are budgeted, and rx_fclk,
# carry no data here. They are timed in full in shift mode. The top bounds the
# same paths to four core periods (constraints/bf_top.func.sdc, test ports);
# the lane takes that bound too, which leaves room for the delay cells that
# shift-mode hold puts on scan_in. These exceptions are more specific than the
# one-period crossing bounds above and replace them on these paths.
set scan_bound [expr {4 * $core_period}]
set_max_delay $scan_bound -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks rx_fclk]
set_max_delay $scan_bound -ignore_clock_latency -from [get_clocks rx_fclk] -to [get_ports {scan_out[*]}]
