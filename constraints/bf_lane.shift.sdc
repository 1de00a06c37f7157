# ============================================================================
# bf_lane.shift.sdc
# Lane partition constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set scan_period 10000.0

# In shift the top's root multiplexer drives scan_clk onto the core_clk pin,
# so both pins carry the one scan clock
create_clock -name scan_clk -period $scan_period [get_ports {scan_clk core_clk}]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold  50  [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: the root multiplexer clocks the link domain from scan_clk too
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes scan_in and every clock gate is open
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

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The tester applies inputs and strobes outputs within the first fifth of
# the scan period. That leaves half a period for the falling-edge capture
# flops, which shift on the falling edge of scan_clk.
source /opt/signoff/sdc.tcl
set scan_reference [at_mean_arrival scan_clk]
set scan_outside   2000
set scan_inputs    [get_ports {scan_in[*]}]
set data_inputs    [get_ports {core_rst_n link_reset row_release row_discard cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] rx_frame rx_data[*]}]
set scan_outputs   [get_ports {scan_out[2] scan_out[3] scan_out[4]}]
set core_outputs   [get_ports {row_valid row_data[*] row_ready row_first link_locked eb_error cfg_rdata[*] scan_out[0] scan_out[1]}]

set_input_delay  {*}$scan_reference -max $scan_outside $scan_inputs
set_input_delay  {*}$scan_reference -min 0             $scan_inputs
set_output_delay {*}$scan_reference -max $scan_outside $scan_outputs
set_output_delay {*}$scan_reference -min 0             $scan_outputs

# The functional inputs reach only the D pins of scan flops, which capture
# nothing in this mode, so they are bounded as asynchronous inputs within the
# tester's window, with no hold check
set_max_delay $scan_outside -ignore_clock_latency -from $data_inputs
set_false_path -hold -from $data_inputs

# The core-side outputs and the two chains of the core_clk tree (scan_out 0
# and 1) leave flops on the core_clk tree, and the top takes them into flops,
# or strobes them at its ports, against its own core_clk tree, balanced to the
# lane's. In shift, scan_clk drives the core_clk pin and, through the root
# multiplexer, the link tree, so the mean arrival of scan_clk at the registers
# lies on the later link tree (about 460 ps against 221 ps at SS in run
# lane-eco-16) and says nothing of the top's capture. These outputs are timed
# from the clock at the pin, which lies one core tree ahead of the top's
# reference, so the top's own timing of these paths is the binding one.
set_output_delay -clock scan_clk -max $scan_outside $core_outputs
set_output_delay -clock scan_clk -min 0             $core_outputs

# ----------------------------------------------------------------------------
# Scan flop data pins
# ----------------------------------------------------------------------------

# Every scan flop loads SI in this mode, so its D pin captures nothing. The
# kit's scan flops keep a hold arc on D that SE does not condition, so hold
# is not checked there, or repair would pad the functional paths (the link
# capture paths among them). The synthesized netlist has no scan flops yet.
set scan_data_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] \
                      -filter "direction == input && lib_pin_name == D"]
if {[llength $scan_data_pins] > 0} {
  set_false_path -hold -to $scan_data_pins
}
