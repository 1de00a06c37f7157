# ============================================================================
# scan_data_pins.tcl
# Endpoints of the lane's functional inputs
# ============================================================================

# Libraries and netlist
suppress_msg 1212
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design bf_lane
read_sdc $::env(CHECK_SDC)

# Every timing check that each input reaches, one path an endpoint
set ports [get_ports {rx_data[*] rx_frame core_rst_n link_reset row_release row_discard
                      cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set scan_data 0
set other 0
foreach port $ports {
  set paths [find_timing_paths -from $port -path_delay min -group_path_count 100000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    puts "no endpoint: [get_full_name $port]"
    incr other
  }
  foreach path $paths {
    set pin [$path pin]
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin lib_pin_name] eq "D" && [regexp {^SDF[HL]} [get_property $cell ref_name]]} {
      incr scan_data
    } else {
      puts "other endpoint: [get_full_name $port] to [get_full_name $pin] ([get_property $cell ref_name])"
      incr other
    }
  }
}
puts "FIGURE input_ports [llength $ports] ports"
puts "FIGURE scan_data_endpoints $scan_data pins"
puts "FIGURE other_endpoints $other pins"
