# ============================================================================
# bf_top.shift.sdc
# Beamformer top constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set scan_period 10000.0

# The lanes' views are functional, so their link registers hang on the rx_fclk
# pins. In this mode the tester drives the scan clock on the rx_fclk ports too,
# which the lanes' multiplexers ignore, and those registers are timed on scan_clk.
create_clock -name scan_clk -period $scan_period [get_ports {scan_clk rx_fclk_*}]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold  50  [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every root multiplexer, in the top and in the lanes, selects scan_clk
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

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
# Port budgets
# ----------------------------------------------------------------------------

# The tester applies inputs and strobes outputs within the first fifth of
# the scan period, which leaves half a period for the lanes' falling-edge
# capture flops.
source /opt/signoff/sdc.tcl
set scan_reference [at_mean_arrival scan_clk]
set scan_outside   2000
set scan_inputs    [get_ports {scan_in[*]}]
set data_inputs    [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready rx_frame_* rx_data_*}]
set scan_outputs   [all_outputs]

set_input_delay  {*}$scan_reference -max $scan_outside $scan_inputs
set_input_delay  {*}$scan_reference -min 0             $scan_inputs
set_output_delay {*}$scan_reference -max $scan_outside $scan_outputs
set_output_delay {*}$scan_reference -min 0             $scan_outputs

# The functional inputs reach only the D pins of scan flops, the lanes' among
# them, which capture nothing in this mode, so they are bounded as asynchronous
# inputs within the tester's window, with no hold check
set_max_delay $scan_outside -ignore_clock_latency -from $data_inputs
set_false_path -hold -from $data_inputs

# The output link flops sit on a tap about 250 ps ahead of the tree in every mode,
# so their pins change that much before the mean arrival. No receiver of the link
# is clocked in this mode, and the budget allows them 300 ps.
set_output_delay {*}$scan_reference -min 300 [get_ports {tx_data[*] tx_fclk}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set reset_inputs [get_ports {core_rst_n axi_rst_n}]

# Both resets are asynchronous and enter reset synchronizers whose flops
# assert at once and release on scan_clk in this mode. The bound is the
# functional one, one core period, since the route is the same.
set_max_delay 941.18 -ignore_clock_latency -from $reset_inputs
# An asynchronous input has no hold or removal relation to any clock
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Scan flop data pins
# ----------------------------------------------------------------------------

# Every scan flop loads SI in this mode, so its D pin captures nothing. The
# kit's scan flops keep a hold arc on D that SE does not condition, so hold
# is not checked there, or repair would pad functional paths. The synthesized
# netlist has no scan flops yet.
# checks/scan_data_pins.py shows that the kit's scan flops ignore D with SE
# at 1, and that the lane's functional inputs end only on scan flop D pins.
set scan_data_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] \
                      -filter "direction == input && lib_pin_name == D"]
if {[llength $scan_data_pins] > 0} {
  set_false_path -hold -to $scan_data_pins
}

# The lanes' functional inputs end only on the D pins of the lanes' scan
# flops, whose hold arcs the lanes' views carry. Their scan inputs, scan
# enables, test_mode and clocks stay checked.
set lane_data_pins [get_pins {u_lane_*/rx_data[*] u_lane_*/rx_frame u_lane_*/core_rst_n
                              u_lane_*/link_reset u_lane_*/row_release u_lane_*/row_discard
                              u_lane_*/cfg_valid u_lane_*/cfg_write u_lane_*/cfg_addr[*]
                              u_lane_*/cfg_wdata[*]}]
set_false_path -hold -to $lane_data_pins
