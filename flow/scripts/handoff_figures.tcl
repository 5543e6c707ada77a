suppress_msg 1212 1010

# figures of the integration notes, one session for each mode and corner
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set libraries [dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]
foreach lib $::env($libraries) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design tte

# constraints after the parasitics, as the sign-off reads them
read_spef $::env(HANDOFF_DIR)/tte_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/tte_$mode.sdc
set_propagated_clock [all_clocks]

# port margins
set groups {
  rx_in    from {rx_valid rx_sop rx_eop rx_bytes[*] rx_data[*]}
  rx_out   to   {rx_ready}
  tx_out   to   {tx_valid tx_sop tx_eop tx_bytes[*] tx_data[*] tx_meta[*]}
  tx_in    from {tx_ready}
  reg_in   from {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}
  reg_out  to   {reg_ack reg_rdata[*]}
  reset_in from {core_rst_n}
  test_in  from {test_mode scan_en}
  scan_in  from {scan_in[*]}
  scan_out to   {scan_out[*]}
  tap_in   from {trst_n tms tdi}
  tap_out  to   {tdo}
}
foreach {name direction ports} $groups {
  foreach delay {max min} {
    set paths [find_timing_paths -$direction [get_ports $ports] -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      puts [format "port %s %s %s %s none" $mode $corner $name $delay]
      continue
    }
    set path [lindex $paths 0]
    puts [format "port %s %s %s %s %.1f ps at %s" $mode $corner $name $delay \
      [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
  }
}

if {$mode ne "func"} {
  exit
}

# clock arrivals
# The means are those that the port budgets count from; the least and most
# insertion delays are read without on-chip variation derate.
foreach clock {core_clk reg_clk tck} {
  puts [format "mean %s %s %.1f ps" $corner $clock [mean_clock_arrival $clock]]
}
set_timing_derate -cell_delay -net_delay -early 1.0
set_timing_derate -cell_delay -net_delay -late 1.0
report_clock_latency -include_internal_latency -digits 1
