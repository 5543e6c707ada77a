create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
create_clock -name tck -period 20000 [get_ports tck]

# memory BIST
# test_mode is low while the BIST runs
set_case_analysis 0 [get_ports test_mode]
# scan_en is low while the BIST runs
set_case_analysis 0 [get_ports scan_en]
# The BIST select is the run_q register of u_mbist, which synthesis names
# after its output bist_run. The cell has only QN, so select 1 is QN at 0.
set_case_analysis 0 [get_pins {u_mbist.*run*/QN}]

set core_period 909
set reg_period 4000
set tck_period 20000
set rx_budget 360
set tx_budget 410
set register_port_asynchronous 1
source [file join [file dirname [info script]] tte_common.tcl]

# TAP reset
# trst_n is asynchronous to tck. While it is low the TAP sits in
# Test-Logic-Reset, where the falling-edge tdo register loads its own
# reset value, so a release that misses the next falling edge changes
# nothing. Its release is bounded by one tck period instead of half.
set_max_delay $tck_period -ignore_clock_latency -from [get_ports trst_n] -to [get_pins {u_tap.tdo*/RESETN}]
