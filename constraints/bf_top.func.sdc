# ============================================================================
# bf_top.func.sdc
# Beamformer top constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 941.18
set axi_period  [expr {2 * $core_period}]
set link_period 2000.0

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# axi_clk rises with every other core_clk rising edge, so the two are timed
# as one synchronous pair
create_clock -name axi_clk -period $axi_period -waveform [list 0 $core_period] [get_ports axi_clk]
set_clock_uncertainty -setup 50 [get_clocks axi_clk]
set_clock_uncertainty -hold  50 [get_clocks axi_clk]
# The pair's 50 ps holds in both directions. A path that axi_clk launches into
# core_clk would otherwise take core_clk's own figures.
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks core_clk] -setup 50
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks core_clk] -hold  50

# Digitizer link clocks
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name rx_fclk_$lane -period $link_period [get_ports rx_fclk_$lane]
  set_clock_uncertainty -setup 50 [get_clocks rx_fclk_$lane]
  set_clock_uncertainty -hold  50 [get_clocks rx_fclk_$lane]
}

# Forwarded clock, core_clk divided by 4 beside the east pins
create_generated_clock -name tx_fclk -source [get_ports core_clk] -divide_by 4 [get_ports tx_fclk]
set_clock_uncertainty -setup 100 [get_clocks tx_fclk]
set_clock_uncertainty -hold  100 [get_clocks tx_fclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the root multiplexers pass core_clk and axi_clk, and the
# lanes' multiplexers pass their rx_fclk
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

# The kit has only a typical view of these SRAMs, and the lanes are timed
# through extracted views, which take the same macro derate
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x28 fakeram7_256x256 bf_lane} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# AXI4-Lite (north edge)
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set axi_reference [at_mean_arrival axi_clk]
set axi_inputs    [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs   [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]

set_input_delay  {*}$axi_reference -max 850 $axi_inputs
set_input_delay  {*}$axi_reference -min 0   $axi_inputs
set_output_delay {*}$axi_reference -max 850 $axi_outputs
set_output_delay {*}$axi_reference -min 0   $axi_outputs

# ----------------------------------------------------------------------------
# Digitizer links (west edge)
# ----------------------------------------------------------------------------

# Data and frame are valid from 320 ps before to 320 ps after each edge of
# their own rx_fclk, measured at the pins
for {set lane 0} {$lane < 8} {incr lane} {
  set link_inputs [get_ports [list rx_frame_$lane rx_data_$lane\[*\]]]
  set_input_delay -clock rx_fclk_$lane -max 680                        $link_inputs
  set_input_delay -clock rx_fclk_$lane -min 320                        $link_inputs
  set_input_delay -clock rx_fclk_$lane -max 680 -clock_fall -add_delay $link_inputs
  set_input_delay -clock rx_fclk_$lane -min 320 -clock_fall -add_delay $link_inputs
}

# ----------------------------------------------------------------------------
# Output link (east edge)
# ----------------------------------------------------------------------------

# tx_data must be valid 700 ps before and after each tx_fclk edge at the pins
set link_outputs [get_ports {tx_data[*]}]

set_output_delay -clock tx_fclk -max  700                        $link_outputs
set_output_delay -clock tx_fclk -min -700                        $link_outputs
set_output_delay -clock tx_fclk -max  700 -clock_fall -add_delay $link_outputs
set_output_delay -clock tx_fclk -min -700 -clock_fall -add_delay $link_outputs

# tx_data changes on the core edge one cycle before each tx_fclk edge, so
# setup is checked against the next tx_fclk edge as by default. No beat is
# launched on the core edge that makes a tx_fclk edge (the divider's stretch
# at alignment keeps this), so the hold launch moves one core cycle later.
# The testbench's receiver asserts it: tx_data never changes within one core
# cycle of a tx_fclk edge (tb/bf_link_receiver.sv, clock and data window).
set_multicycle_path -hold 1 -start -from [get_clocks core_clk] -to $link_outputs

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# Scan data has no function here. Every scan_in port drives only scan inputs (SI) of
# scan flops, in the top or through a lane's scan_in pins, and every scan_out port is
# driven only by the last flop of a chain (flow/scan_stitch.tcl stitches nothing
# else, and its chain report lists each port's flops). scan_en is held at 0 in this
# mode, so no SI pin is selected and these paths carry no data (checks/scan_select.py
# shows both on the final netlists). They are timed in full in shift mode.
set core_reference [at_mean_arrival core_clk]
set scan_outside   470

set_input_delay  {*}$core_reference -max $scan_outside [get_ports {scan_in[*]}]
set_input_delay  {*}$core_reference -min 0             [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference -max $scan_outside [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0             [get_ports {scan_out[*]}]

# Four cycles of the capturing clock for the scan ports, whose SI pins are never
# selected here. Hold stays on the capturing clock's first edge, for axi_clk too.
set_multicycle_path -setup 4      -from [get_ports {scan_in[*]}]
set_multicycle_path -hold  3 -end -from [get_ports {scan_in[*]}]
set_multicycle_path -setup 4      -to   [get_ports {scan_out[*]}]
set_multicycle_path -hold  3 -end -to   [get_ports {scan_out[*]}]

# The lanes' link scan chains (their scan_in and scan_out 2 to 4) hang on the top's
# scan ports, and the lanes' views time those pins on rx_fclk. These are the only
# paths between core_clk and rx_fclk at this level. They carry no data here, as
# above, and are bounded to the scan ports' four core cycles.
set scan_bound [expr {4 * $core_period}]
for {set lane 0} {$lane < 8} {incr lane} {
  set_max_delay $scan_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_fclk_$lane]
  set_max_delay $scan_bound -ignore_clock_latency -from [get_clocks rx_fclk_$lane] -to [get_clocks core_clk]
  # A crossing has no hold relation
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fclk_$lane]
  set_false_path -hold -from [get_clocks rx_fclk_$lane] -to [get_clocks core_clk]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set reset_inputs [get_ports {core_rst_n axi_rst_n}]

# Both resets are asynchronous and enter reset synchronizers whose flops
# assert at once and release on their own clock
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
# An asynchronous input has no hold or removal relation to any clock
set_false_path -hold -from $reset_inputs
