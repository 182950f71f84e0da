# ============================================================================
# dwc_engine_shift_FF.sdc
# Scan shift mode constraints at FF, stand-alone
# ============================================================================

current_design dwc_engine
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name core_clk -period 10000.0000 [get_ports {core_clk}]
set_clock_uncertainty -setup 28.0000 core_clk
set_clock_uncertainty -hold 8.0000 core_clk
set_propagated_clock [get_clocks {core_clk}]
create_clock -name ring_clk -period 10000.0000 [get_ports {ring_clk}]
set_clock_uncertainty -setup 28.0000 ring_clk
set_clock_uncertainty -hold 8.0000 ring_clk
set_propagated_clock [get_clocks {ring_clk}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {core_rst_n}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {core_rst_n}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tready}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tready}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_addr[0]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_addr[0]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_addr[1]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_addr[1]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_addr[2]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_addr[2]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_addr[3]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_addr[3]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_addr[4]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_addr[4]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_addr[5]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_addr[5]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_data[0]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_data[0]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_data[10]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_data[10]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_data[11]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_data[11]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_data[12]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_data[12]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_data[13]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_data[13]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_data[14]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_data[14]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_data[15]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_data[15]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_data[16]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_data[16]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_data[17]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_data[17]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_data[18]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_data[18]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_data[19]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_data[19]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_data[1]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_data[1]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_data[20]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_data[20]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_data[21]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_data[21]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_data[22]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_data[22]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_data[23]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_data[23]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_data[24]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_data[24]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_data[25]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_data[25]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_data[26]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_data[26]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_data[27]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_data[27]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_data[28]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_data[28]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_data[29]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_data[29]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_data[2]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_data[2]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_data[30]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_data[30]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_data[31]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_data[31]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_data[3]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_data[3]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_data[4]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_data[4]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_data[5]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_data[5]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_data[6]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_data[6]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_data[7]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_data[7]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_data[8]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_data[8]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_data[9]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_data[9]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_hop[0]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_hop[0]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_hop[1]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_hop[1]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_hop[2]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_hop[2]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_kind[0]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_kind[0]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_kind[1]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_kind[1]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_in_valid}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_in_valid}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_rst_n}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_rst_n}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[0]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[0]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[10]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[10]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[11]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[11]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[12]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[12]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[13]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[13]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[14]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[14]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[15]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[15]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[16]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[16]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[17]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[17]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[18]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[18]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[19]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[19]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[1]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[1]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[20]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[20]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[21]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[21]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[22]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[22]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[23]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[23]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[24]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[24]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[25]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[25]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[26]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[26]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[27]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[27]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[28]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[28]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[29]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[29]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[2]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[2]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[30]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[30]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[31]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[31]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[32]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[32]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[33]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[33]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[34]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[34]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[35]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[35]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[36]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[36]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[37]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[37]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[38]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[38]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[39]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[39]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[3]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[3]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[40]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[40]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[41]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[41]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[42]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[42]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[43]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[43]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[44]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[44]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[45]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[45]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[46]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[46]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[47]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[47]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[48]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[48]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[49]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[49]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[4]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[4]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[50]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[50]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[51]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[51]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[52]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[52]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[53]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[53]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[54]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[54]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[55]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[55]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[56]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[56]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[57]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[57]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[58]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[58]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[59]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[59]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[5]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[5]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[60]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[60]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[61]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[61]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[62]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[62]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[63]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[63]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[6]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[6]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[7]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[7]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[8]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[8]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tdata[9]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tdata[9]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tlast}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tlast}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tuser}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tuser}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tvalid}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tvalid}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {scan_en}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {scan_en}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {scan_in[0]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {scan_in[0]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {scan_in[10]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {scan_in[10]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {scan_in[11]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {scan_in[11]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {scan_in[12]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {scan_in[12]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {scan_in[13]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {scan_in[13]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {scan_in[14]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {scan_in[14]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {scan_in[15]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {scan_in[15]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {scan_in[16]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {scan_in[16]}]
set_input_delay 123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {scan_in[17]}]
set_input_delay 4645.6174 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {scan_in[17]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {scan_in[1]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {scan_in[1]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {scan_in[2]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {scan_in[2]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {scan_in[3]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {scan_in[3]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {scan_in[4]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {scan_in[4]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {scan_in[5]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {scan_in[5]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {scan_in[6]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {scan_in[6]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {scan_in[7]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {scan_in[7]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {scan_in[8]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {scan_in[8]}]
set_input_delay 160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {scan_in[9]}]
set_input_delay 4687.5993 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {scan_in[9]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[0]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[0]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[10]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[10]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[11]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[11]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[12]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[12]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[13]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[13]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[14]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[14]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[15]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[15]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[16]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[16]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[17]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[17]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[18]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[18]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[19]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[19]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[1]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[1]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[20]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[20]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[21]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[21]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[22]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[22]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[23]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[23]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[24]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[24]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[25]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[25]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[26]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[26]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[27]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[27]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[28]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[28]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[29]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[29]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[2]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[2]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[30]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[30]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[31]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[31]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[32]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[32]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[33]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[33]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[34]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[34]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[35]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[35]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[36]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[36]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[37]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[37]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[38]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[38]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[39]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[39]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[3]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[3]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[40]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[40]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[41]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[41]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[42]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[42]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[43]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[43]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[44]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[44]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[45]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[45]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[46]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[46]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[47]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[47]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[48]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[48]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[49]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[49]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[4]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[4]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[50]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[50]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[51]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[51]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[52]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[52]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[53]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[53]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[54]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[54]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[55]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[55]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[56]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[56]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[57]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[57]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[58]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[58]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[59]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[59]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[5]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[5]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[60]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[60]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[61]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[61]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[62]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[62]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[63]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[63]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[6]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[6]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[7]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[7]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[8]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[8]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tdata[9]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tdata[9]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tlast}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tlast}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tuser}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tuser}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axis_tvalid}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axis_tvalid}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_addr[0]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_addr[0]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_addr[1]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_addr[1]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_addr[2]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_addr[2]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_addr[3]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_addr[3]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_addr[4]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_addr[4]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_addr[5]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_addr[5]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_data[0]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_data[0]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_data[10]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_data[10]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_data[11]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_data[11]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_data[12]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_data[12]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_data[13]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_data[13]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_data[14]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_data[14]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_data[15]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_data[15]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_data[16]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_data[16]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_data[17]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_data[17]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_data[18]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_data[18]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_data[19]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_data[19]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_data[1]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_data[1]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_data[20]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_data[20]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_data[21]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_data[21]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_data[22]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_data[22]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_data[23]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_data[23]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_data[24]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_data[24]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_data[25]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_data[25]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_data[26]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_data[26]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_data[27]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_data[27]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_data[28]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_data[28]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_data[29]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_data[29]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_data[2]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_data[2]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_data[30]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_data[30]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_data[31]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_data[31]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_data[3]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_data[3]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_data[4]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_data[4]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_data[5]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_data[5]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_data[6]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_data[6]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_data[7]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_data[7]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_data[8]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_data[8]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_data[9]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_data[9]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_hop[0]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_hop[0]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_hop[1]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_hop[1]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_hop[2]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_hop[2]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_kind[0]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_kind[0]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_kind[1]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_kind[1]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {ring_out_valid}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {ring_out_valid}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {s_axis_tready}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {s_axis_tready}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {scan_out[0]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {scan_out[0]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {scan_out[10]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {scan_out[10]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {scan_out[11]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {scan_out[11]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {scan_out[12]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {scan_out[12]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {scan_out[13]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {scan_out[13]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {scan_out[14]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {scan_out[14]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {scan_out[15]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {scan_out[15]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {scan_out[16]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {scan_out[16]}]
set_output_delay -123.4192 -clock [get_clocks {ring_clk}] -add_delay -min [get_ports {scan_out[17]}]
set_output_delay 4354.3826 -clock [get_clocks {ring_clk}] -add_delay -max [get_ports {scan_out[17]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {scan_out[1]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {scan_out[1]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {scan_out[2]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {scan_out[2]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {scan_out[3]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {scan_out[3]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {scan_out[4]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {scan_out[4]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {scan_out[5]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {scan_out[5]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {scan_out[6]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {scan_out[6]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {scan_out[7]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {scan_out[7]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {scan_out[8]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {scan_out[8]}]
set_output_delay -160.3786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {scan_out[9]}]
set_output_delay 4312.4007 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {scan_out[9]}]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {core_clk}]\
    -to [list [get_pins {u_ring_node.g_sticky_sync[0].u_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_ring_node.g_sticky_sync[1].u_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_ring_node.g_sticky_sync[2].u_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_ring_node.g_sticky_sync[3].u_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_ring_node.u_acknowledge_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_ring_node.u_config_valid_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_ring_node.u_echo_sync.first_stage$_DFF_P_/D}]] 943.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {ring_clk}]\
    -to [list [get_pins {u_config_active.u_clear_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_config_active.u_request_sync.first_stage$_DFF_P_/D}]] 943.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_pins {u_ring_node.g_channel[0].g_tap[0].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[0].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[0].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[0].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[0].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[0].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[0].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[0].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[1].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[1].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[1].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[1].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[1].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[1].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[1].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[1].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[2].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[2].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[2].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[2].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[2].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[2].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[2].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[2].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[3].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[3].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[3].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[3].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[3].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[3].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[3].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[3].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[4].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[4].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[4].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[4].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[4].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[4].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[4].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[4].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[5].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[5].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[5].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[5].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[5].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[5].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[5].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[5].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[6].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[6].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[6].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[6].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[6].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[6].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[6].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[6].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[7].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[7].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[7].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[7].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[7].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[7].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[7].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[7].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[8].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[8].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[8].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[8].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[8].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[8].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[8].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[8].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[16]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[17]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[18]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[19]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[20]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[21]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[22]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[23]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_scale[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_scale[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_scale[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_scale[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_scale[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_scale[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_scale[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_scale[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_scale[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_scale[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_scale[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_scale[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_scale[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_scale[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_scale[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_scale[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_shift[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_shift[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_shift[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_shift[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_shift[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_shift[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[0].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[0].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[0].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[0].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[0].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[0].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[0].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[0].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[1].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[1].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[1].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[1].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[1].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[1].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[1].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[1].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[2].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[2].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[2].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[2].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[2].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[2].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[2].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[2].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[3].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[3].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[3].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[3].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[3].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[3].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[3].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[3].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[4].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[4].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[4].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[4].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[4].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[4].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[4].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[4].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[5].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[5].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[5].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[5].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[5].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[5].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[5].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[5].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[6].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[6].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[6].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[6].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[6].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[6].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[6].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[6].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[7].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[7].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[7].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[7].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[7].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[7].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[7].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[7].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[8].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[8].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[8].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[8].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[8].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[8].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[8].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[8].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[16]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[17]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[18]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[19]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[20]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[21]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[22]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[23]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_scale[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_scale[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_scale[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_scale[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_scale[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_scale[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_scale[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_scale[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_scale[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_scale[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_scale[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_scale[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_scale[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_scale[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_scale[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_scale[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_shift[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_shift[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_shift[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_shift[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_shift[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_shift[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[0].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[0].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[0].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[0].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[0].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[0].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[0].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[0].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[1].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[1].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[1].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[1].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[1].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[1].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[1].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[1].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[2].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[2].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[2].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[2].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[2].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[2].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[2].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[2].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[3].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[3].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[3].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[3].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[3].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[3].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[3].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[3].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[4].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[4].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[4].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[4].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[4].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[4].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[4].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[4].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[5].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[5].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[5].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[5].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[5].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[5].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[5].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[5].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[6].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[6].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[6].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[6].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[6].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[6].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[6].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[6].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[7].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[7].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[7].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[7].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[7].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[7].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[7].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[7].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[8].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[8].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[8].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[8].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[8].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[8].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[8].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[8].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[16]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[17]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[18]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[19]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[20]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[21]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[22]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[23]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_scale[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_scale[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_scale[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_scale[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_scale[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_scale[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_scale[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_scale[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_scale[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_scale[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_scale[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_scale[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_scale[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_scale[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_scale[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_scale[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_shift[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_shift[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_shift[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_shift[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_shift[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_shift[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[0].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[0].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[0].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[0].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[0].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[0].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[0].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[0].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[1].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[1].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[1].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[1].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[1].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[1].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[1].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[1].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[2].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[2].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[2].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[2].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[2].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[2].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[2].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[2].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[3].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[3].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[3].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[3].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[3].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[3].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[3].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[3].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[4].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[4].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[4].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[4].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[4].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[4].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[4].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[4].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[5].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[5].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[5].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[5].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[5].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[5].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[5].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[5].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[6].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[6].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[6].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[6].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[6].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[6].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[6].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[6].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[7].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[7].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[7].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[7].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[7].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[7].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[7].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[7].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[8].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[8].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[8].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[8].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[8].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[8].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[8].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[8].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[16]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[17]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[18]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[19]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[20]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[21]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[22]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[23]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_scale[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_scale[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_scale[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_scale[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_scale[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_scale[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_scale[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_scale[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_scale[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_scale[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_scale[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_scale[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_scale[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_scale[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_scale[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_scale[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_shift[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_shift[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_shift[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_shift[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_shift[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_shift[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[0].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[0].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[0].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[0].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[0].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[0].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[0].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[0].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[1].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[1].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[1].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[1].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[1].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[1].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[1].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[1].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[2].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[2].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[2].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[2].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[2].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[2].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[2].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[2].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[3].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[3].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[3].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[3].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[3].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[3].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[3].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[3].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[4].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[4].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[4].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[4].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[4].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[4].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[4].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[4].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[5].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[5].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[5].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[5].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[5].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[5].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[5].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[5].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[6].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[6].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[6].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[6].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[6].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[6].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[6].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[6].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[7].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[7].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[7].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[7].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[7].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[7].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[7].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[7].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[8].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[8].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[8].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[8].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[8].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[8].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[8].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[8].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[16]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[17]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[18]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[19]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[20]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[21]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[22]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[23]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_scale[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_scale[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_scale[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_scale[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_scale[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_scale[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_scale[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_scale[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_scale[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_scale[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_scale[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_scale[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_scale[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_scale[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_scale[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_scale[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_shift[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_shift[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_shift[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_shift[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_shift[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_shift[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[0].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[0].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[0].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[0].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[0].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[0].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[0].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[0].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[1].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[1].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[1].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[1].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[1].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[1].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[1].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[1].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[2].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[2].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[2].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[2].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[2].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[2].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[2].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[2].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[3].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[3].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[3].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[3].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[3].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[3].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[3].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[3].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[4].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[4].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[4].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[4].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[4].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[4].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[4].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[4].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[5].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[5].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[5].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[5].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[5].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[5].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[5].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[5].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[6].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[6].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[6].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[6].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[6].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[6].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[6].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[6].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[7].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[7].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[7].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[7].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[7].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[7].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[7].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[7].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[8].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[8].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[8].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[8].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[8].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[8].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[8].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[8].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[16]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[17]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[18]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[19]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[20]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[21]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[22]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[23]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_scale[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_scale[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_scale[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_scale[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_scale[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_scale[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_scale[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_scale[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_scale[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_scale[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_scale[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_scale[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_scale[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_scale[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_scale[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_scale[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_shift[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_shift[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_shift[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_shift[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_shift[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_shift[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[0].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[0].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[0].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[0].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[0].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[0].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[0].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[0].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[1].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[1].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[1].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[1].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[1].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[1].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[1].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[1].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[2].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[2].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[2].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[2].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[2].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[2].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[2].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[2].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[3].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[3].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[3].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[3].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[3].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[3].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[3].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[3].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[4].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[4].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[4].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[4].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[4].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[4].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[4].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[4].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[5].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[5].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[5].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[5].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[5].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[5].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[5].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[5].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[6].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[6].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[6].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[6].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[6].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[6].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[6].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[6].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[7].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[7].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[7].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[7].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[7].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[7].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[7].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[7].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[8].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[8].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[8].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[8].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[8].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[8].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[8].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[8].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[16]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[17]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[18]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[19]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[20]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[21]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[22]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[23]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_scale[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_scale[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_scale[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_scale[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_scale[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_scale[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_scale[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_scale[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_scale[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_scale[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_scale[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_scale[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_scale[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_scale[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_scale[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_scale[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_shift[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_shift[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_shift[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_shift[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_shift[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_shift[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[0].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[0].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[0].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[0].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[0].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[0].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[0].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[0].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[1].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[1].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[1].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[1].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[1].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[1].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[1].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[1].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[2].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[2].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[2].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[2].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[2].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[2].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[2].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[2].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[3].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[3].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[3].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[3].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[3].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[3].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[3].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[3].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[4].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[4].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[4].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[4].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[4].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[4].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[4].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[4].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[5].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[5].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[5].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[5].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[5].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[5].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[5].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[5].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[6].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[6].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[6].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[6].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[6].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[6].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[6].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[6].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[7].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[7].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[7].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[7].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[7].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[7].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[7].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[7].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[8].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[8].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[8].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[8].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[8].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[8].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[8].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[8].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[16]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[17]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[18]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[19]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[20]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[21]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[22]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[23]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_scale[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_scale[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_scale[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_scale[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_scale[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_scale[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_scale[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_scale[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_scale[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_scale[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_scale[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_scale[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_scale[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_scale[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_scale[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_scale[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_shift[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_shift[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_shift[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_shift[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_shift[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_shift[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_activation[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_activation[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_activation[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_activation[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_activation[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_activation[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_activation[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_activation[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_activation[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_activation[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_activation[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_activation[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_activation[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_activation[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_activation[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_activation[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_dilation2$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_column[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_column[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_column[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_column[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_column[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_column[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_column[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_column[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_column[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_row[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_row[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_row[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_row[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_row[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_row[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_row[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_row[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_row[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_row[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_row[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_row[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_row[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_row[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_row[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_row[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_stride2$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_zero_point[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_zero_point[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_zero_point[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_zero_point[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_zero_point[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_zero_point[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_zero_point[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_zero_point[7]$_DFF_P_/CLK}]]\
    -to [list [get_pins {u_config_active.active_activation[0]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_activation[10]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_activation[11]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_activation[12]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_activation[13]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_activation[14]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_activation[15]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_activation[1]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_activation[2]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_activation[3]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_activation[4]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_activation[5]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_activation[6]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_activation[7]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_activation[8]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_activation[9]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[0]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[100]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[101]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[102]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[103]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[104]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[105]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[106]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[107]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[108]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[109]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[10]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[110]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[111]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[112]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[113]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[114]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[115]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[116]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[117]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[118]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[119]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[11]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[120]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[121]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[122]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[123]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[124]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[125]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[126]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[127]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[128]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[129]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[12]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[130]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[131]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[132]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[133]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[134]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[135]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[136]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[137]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[138]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[139]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[13]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[140]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[141]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[142]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[143]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[144]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[145]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[146]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[147]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[148]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[149]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[14]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[150]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[151]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[152]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[153]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[154]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[155]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[156]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[157]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[158]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[159]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[15]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[160]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[161]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[162]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[163]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[164]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[165]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[166]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[167]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[168]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[169]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[16]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[170]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[171]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[172]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[173]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[174]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[175]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[176]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[177]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[178]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[179]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[17]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[180]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[181]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[182]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[183]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[184]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[185]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[186]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[187]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[188]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[189]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[18]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[190]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[191]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[19]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[1]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[20]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[21]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[22]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[23]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[24]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[25]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[26]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[27]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[28]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[29]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[2]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[30]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[31]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[32]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[33]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[34]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[35]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[36]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[37]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[38]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[39]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[3]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[40]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[41]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[42]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[43]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[44]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[45]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[46]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[47]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[48]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[49]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[4]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[50]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[51]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[52]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[53]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[54]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[55]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[56]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[57]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[58]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[59]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[5]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[60]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[61]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[62]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[63]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[64]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[65]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[66]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[67]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[68]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[69]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[6]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[70]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[71]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[72]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[73]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[74]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[75]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[76]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[77]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[78]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[79]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[7]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[80]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[81]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[82]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[83]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[84]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[85]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[86]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[87]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[88]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[89]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[8]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[90]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[91]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[92]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[93]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[94]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[95]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[96]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[97]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[98]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[99]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[9]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_dilation2$_DFF_P_/D}]\
           [get_pins {u_config_active.active_floor[0]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_floor[1]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_floor[2]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_floor[3]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_floor[4]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_floor[5]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_floor[6]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_floor[7]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_column[0]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_column[1]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_column[2]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_column[3]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_column[4]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_column[5]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_column[6]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_column[7]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_column[8]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_row[0]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_row[10]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_row[11]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_row[12]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_row[13]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_row[14]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_row[15]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_row[1]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_row[2]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_row[3]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_row[4]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_row[5]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_row[6]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_row[7]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_row[8]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_row[9]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_lower_limit[0]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_lower_limit[1]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_lower_limit[2]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_lower_limit[3]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_lower_limit[4]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_lower_limit[5]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_lower_limit[6]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_lower_limit[7]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_lower_limit[8]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_lower_limit[9]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[0]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[100]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[101]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[102]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[103]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[104]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[105]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[106]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[107]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[108]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[109]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[10]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[110]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[111]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[112]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[113]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[114]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[115]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[116]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[117]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[118]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[119]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[11]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[120]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[121]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[122]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[123]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[124]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[125]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[126]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[127]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[12]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[13]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[14]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[15]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[16]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[17]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[18]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[19]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[1]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[20]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[21]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[22]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[23]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[24]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[25]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[26]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[27]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[28]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[29]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[2]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[30]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[31]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[32]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[33]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[34]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[35]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[36]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[37]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[38]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[39]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[3]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[40]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[41]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[42]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[43]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[44]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[45]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[46]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[47]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[48]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[49]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[4]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[50]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[51]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[52]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[53]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[54]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[55]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[56]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[57]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[58]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[59]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[5]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[60]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[61]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[62]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[63]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[64]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[65]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[66]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[67]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[68]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[69]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[6]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[70]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[71]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[72]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[73]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[74]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[75]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[76]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[77]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[78]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[79]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[7]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[80]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[81]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[82]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[83]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[84]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[85]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[86]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[87]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[88]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[89]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[8]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[90]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[91]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[92]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[93]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[94]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[95]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[96]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[97]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[98]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[99]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[9]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[0]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[10]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[11]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[12]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[13]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[14]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[15]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[16]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[17]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[18]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[19]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[1]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[20]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[21]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[22]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[23]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[24]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[25]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[26]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[27]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[28]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[29]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[2]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[30]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[31]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[32]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[33]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[34]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[35]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[36]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[37]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[38]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[39]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[3]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[40]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[41]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[42]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[43]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[44]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[45]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[46]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[47]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[4]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[5]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[6]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[7]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[8]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[9]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_stride2$_DFF_P_/D}]\
           [get_pins {u_config_active.active_upper_limit[0]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_upper_limit[1]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_upper_limit[2]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_upper_limit[3]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_upper_limit[4]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_upper_limit[5]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_upper_limit[6]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_upper_limit[7]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_upper_limit[8]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_upper_limit[9]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[0]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[100]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[101]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[102]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[103]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[104]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[105]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[106]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[107]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[108]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[109]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[10]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[110]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[111]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[112]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[113]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[114]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[115]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[116]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[117]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[118]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[119]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[11]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[120]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[121]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[122]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[123]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[124]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[125]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[126]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[127]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[128]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[129]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[12]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[130]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[131]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[132]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[133]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[134]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[135]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[136]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[137]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[138]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[139]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[13]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[140]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[141]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[142]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[143]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[144]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[145]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[146]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[147]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[148]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[149]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[14]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[150]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[151]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[152]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[153]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[154]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[155]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[156]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[157]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[158]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[159]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[15]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[160]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[161]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[162]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[163]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[164]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[165]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[166]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[167]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[168]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[169]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[16]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[170]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[171]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[172]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[173]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[174]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[175]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[176]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[177]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[178]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[179]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[17]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[180]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[181]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[182]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[183]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[184]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[185]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[186]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[187]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[188]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[189]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[18]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[190]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[191]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[192]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[193]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[194]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[195]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[196]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[197]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[198]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[199]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[19]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[1]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[200]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[201]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[202]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[203]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[204]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[205]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[206]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[207]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[208]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[209]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[20]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[210]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[211]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[212]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[213]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[214]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[215]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[216]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[217]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[218]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[219]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[21]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[220]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[221]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[222]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[223]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[224]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[225]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[226]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[227]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[228]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[229]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[22]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[230]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[231]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[232]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[233]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[234]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[235]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[236]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[237]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[238]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[239]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[23]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[240]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[241]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[242]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[243]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[244]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[245]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[246]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[247]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[248]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[249]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[24]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[250]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[251]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[252]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[253]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[254]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[255]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[256]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[257]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[258]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[259]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[25]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[260]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[261]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[262]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[263]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[264]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[265]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[266]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[267]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[268]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[269]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[26]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[270]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[271]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[272]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[273]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[274]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[275]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[276]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[277]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[278]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[279]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[27]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[280]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[281]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[282]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[283]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[284]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[285]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[286]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[287]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[288]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[289]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[28]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[290]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[291]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[292]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[293]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[294]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[295]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[296]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[297]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[298]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[299]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[29]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[2]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[300]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[301]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[302]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[303]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[304]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[305]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[306]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[307]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[308]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[309]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[30]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[310]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[311]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[312]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[313]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[314]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[315]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[316]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[317]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[318]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[319]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[31]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[320]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[321]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[322]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[323]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[324]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[325]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[326]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[327]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[328]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[329]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[32]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[330]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[331]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[332]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[333]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[334]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[335]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[336]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[337]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[338]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[339]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[33]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[340]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[341]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[342]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[343]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[344]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[345]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[346]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[347]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[348]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[349]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[34]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[350]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[351]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[352]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[353]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[354]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[355]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[356]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[357]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[358]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[359]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[35]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[360]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[361]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[362]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[363]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[364]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[365]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[366]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[367]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[368]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[369]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[36]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[370]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[371]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[372]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[373]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[374]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[375]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[376]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[377]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[378]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[379]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[37]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[380]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[381]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[382]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[383]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[384]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[385]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[386]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[387]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[388]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[389]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[38]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[390]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[391]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[392]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[393]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[394]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[395]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[396]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[397]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[398]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[399]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[39]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[3]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[400]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[401]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[402]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[403]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[404]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[405]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[406]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[407]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[408]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[409]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[40]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[410]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[411]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[412]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[413]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[414]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[415]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[416]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[417]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[418]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[419]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[41]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[420]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[421]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[422]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[423]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[424]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[425]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[426]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[427]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[428]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[429]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[42]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[430]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[431]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[432]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[433]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[434]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[435]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[436]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[437]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[438]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[439]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[43]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[440]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[441]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[442]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[443]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[444]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[445]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[446]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[447]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[448]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[449]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[44]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[450]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[451]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[452]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[453]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[454]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[455]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[456]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[457]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[458]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[459]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[45]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[460]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[461]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[462]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[463]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[464]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[465]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[466]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[467]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[468]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[469]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[46]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[470]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[471]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[472]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[473]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[474]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[475]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[476]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[477]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[478]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[479]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[47]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[480]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[481]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[482]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[483]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[484]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[485]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[486]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[487]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[488]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[489]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[48]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[490]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[491]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[492]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[493]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[494]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[495]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[496]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[497]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[498]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[499]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[49]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[4]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[500]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[501]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[502]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[503]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[504]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[505]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[506]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[507]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[508]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[509]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[50]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[510]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[511]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[512]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[513]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[514]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[515]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[516]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[517]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[518]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[519]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[51]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[520]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[521]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[522]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[523]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[524]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[525]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[526]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[527]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[528]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[529]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[52]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[530]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[531]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[532]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[533]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[534]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[535]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[536]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[537]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[538]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[539]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[53]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[540]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[541]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[542]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[543]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[544]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[545]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[546]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[547]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[548]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[549]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[54]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[550]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[551]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[552]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[553]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[554]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[555]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[556]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[557]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[558]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[559]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[55]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[560]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[561]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[562]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[563]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[564]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[565]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[566]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[567]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[568]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[569]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[56]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[570]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[571]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[572]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[573]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[574]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[575]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[57]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[58]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[59]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[5]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[60]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[61]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[62]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[63]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[64]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[65]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[66]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[67]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[68]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[69]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[6]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[70]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[71]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[72]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[73]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[74]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[75]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[76]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[77]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[78]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[79]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[7]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[80]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[81]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[82]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[83]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[84]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[85]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[86]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[87]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[88]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[89]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[8]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[90]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[91]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[92]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[93]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[94]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[95]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[96]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[97]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[98]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[99]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[9]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_zero_point[0]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_zero_point[1]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_zero_point[2]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_zero_point[3]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_zero_point[4]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_zero_point[5]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_zero_point[6]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_zero_point[7]$_DFF_P_/D}]] 943.0000
set_false_path -hold\
    -from [get_clocks {core_clk}]\
    -to [list [get_pins {u_ring_node.g_sticky_sync[0].u_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_ring_node.g_sticky_sync[1].u_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_ring_node.g_sticky_sync[2].u_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_ring_node.g_sticky_sync[3].u_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_ring_node.u_acknowledge_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_ring_node.u_config_valid_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_ring_node.u_echo_sync.first_stage$_DFF_P_/D}]]
set_false_path -hold\
    -from [get_clocks {ring_clk}]\
    -to [list [get_pins {u_config_active.u_clear_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_config_active.u_request_sync.first_stage$_DFF_P_/D}]]
set_false_path -hold\
    -from [list [get_ports {core_rst_n}]\
           [get_ports {ring_rst_n}]]\
    -to [list [get_pins {u_core_reset.first_stage$_DFF_PN0_/RESETN}]\
           [get_pins {u_core_reset.second_stage$_DFF_PN0_/RESETN}]\
           [get_pins {u_input_port_reset.first_stage$_DFF_PN0_/RESETN}]\
           [get_pins {u_input_port_reset.second_stage$_DFF_PN0_/RESETN}]\
           [get_pins {u_output_port_reset.first_stage$_DFF_PN0_/RESETN}]\
           [get_pins {u_output_port_reset.second_stage$_DFF_PN0_/RESETN}]\
           [get_pins {u_ring_port_reset.first_stage$_DFF_PN0_/RESETN}]\
           [get_pins {u_ring_port_reset.second_stage$_DFF_PN0_/RESETN}]\
           [get_pins {u_ring_reset.first_stage$_DFF_PN0_/RESETN}]\
           [get_pins {u_ring_reset.second_stage$_DFF_PN0_/RESETN}]]
set_false_path -hold\
    -from [list [get_pins {u_ring_node.g_channel[0].g_tap[0].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[0].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[0].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[0].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[0].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[0].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[0].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[0].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[1].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[1].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[1].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[1].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[1].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[1].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[1].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[1].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[2].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[2].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[2].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[2].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[2].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[2].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[2].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[2].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[3].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[3].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[3].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[3].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[3].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[3].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[3].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[3].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[4].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[4].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[4].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[4].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[4].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[4].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[4].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[4].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[5].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[5].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[5].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[5].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[5].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[5].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[5].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[5].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[6].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[6].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[6].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[6].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[6].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[6].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[6].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[6].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[7].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[7].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[7].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[7].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[7].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[7].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[7].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[7].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[8].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[8].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[8].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[8].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[8].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[8].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[8].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].g_tap[8].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[16]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[17]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[18]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[19]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[20]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[21]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[22]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[23]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_bias[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_scale[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_scale[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_scale[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_scale[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_scale[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_scale[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_scale[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_scale[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_scale[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_scale[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_scale[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_scale[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_scale[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_scale[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_scale[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_scale[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_shift[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_shift[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_shift[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_shift[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_shift[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[0].staging_shift[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[0].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[0].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[0].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[0].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[0].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[0].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[0].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[0].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[1].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[1].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[1].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[1].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[1].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[1].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[1].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[1].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[2].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[2].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[2].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[2].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[2].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[2].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[2].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[2].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[3].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[3].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[3].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[3].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[3].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[3].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[3].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[3].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[4].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[4].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[4].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[4].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[4].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[4].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[4].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[4].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[5].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[5].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[5].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[5].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[5].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[5].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[5].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[5].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[6].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[6].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[6].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[6].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[6].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[6].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[6].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[6].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[7].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[7].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[7].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[7].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[7].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[7].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[7].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[7].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[8].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[8].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[8].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[8].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[8].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[8].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[8].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].g_tap[8].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[16]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[17]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[18]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[19]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[20]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[21]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[22]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[23]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_bias[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_scale[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_scale[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_scale[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_scale[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_scale[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_scale[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_scale[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_scale[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_scale[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_scale[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_scale[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_scale[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_scale[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_scale[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_scale[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_scale[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_shift[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_shift[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_shift[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_shift[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_shift[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[1].staging_shift[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[0].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[0].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[0].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[0].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[0].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[0].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[0].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[0].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[1].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[1].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[1].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[1].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[1].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[1].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[1].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[1].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[2].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[2].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[2].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[2].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[2].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[2].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[2].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[2].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[3].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[3].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[3].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[3].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[3].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[3].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[3].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[3].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[4].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[4].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[4].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[4].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[4].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[4].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[4].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[4].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[5].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[5].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[5].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[5].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[5].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[5].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[5].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[5].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[6].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[6].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[6].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[6].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[6].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[6].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[6].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[6].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[7].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[7].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[7].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[7].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[7].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[7].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[7].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[7].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[8].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[8].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[8].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[8].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[8].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[8].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[8].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].g_tap[8].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[16]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[17]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[18]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[19]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[20]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[21]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[22]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[23]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_bias[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_scale[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_scale[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_scale[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_scale[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_scale[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_scale[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_scale[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_scale[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_scale[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_scale[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_scale[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_scale[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_scale[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_scale[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_scale[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_scale[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_shift[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_shift[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_shift[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_shift[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_shift[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[2].staging_shift[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[0].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[0].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[0].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[0].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[0].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[0].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[0].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[0].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[1].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[1].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[1].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[1].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[1].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[1].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[1].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[1].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[2].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[2].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[2].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[2].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[2].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[2].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[2].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[2].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[3].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[3].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[3].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[3].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[3].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[3].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[3].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[3].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[4].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[4].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[4].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[4].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[4].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[4].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[4].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[4].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[5].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[5].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[5].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[5].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[5].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[5].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[5].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[5].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[6].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[6].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[6].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[6].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[6].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[6].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[6].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[6].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[7].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[7].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[7].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[7].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[7].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[7].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[7].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[7].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[8].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[8].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[8].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[8].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[8].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[8].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[8].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].g_tap[8].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[16]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[17]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[18]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[19]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[20]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[21]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[22]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[23]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_bias[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_scale[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_scale[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_scale[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_scale[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_scale[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_scale[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_scale[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_scale[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_scale[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_scale[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_scale[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_scale[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_scale[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_scale[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_scale[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_scale[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_shift[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_shift[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_shift[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_shift[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_shift[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[3].staging_shift[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[0].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[0].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[0].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[0].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[0].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[0].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[0].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[0].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[1].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[1].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[1].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[1].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[1].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[1].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[1].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[1].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[2].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[2].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[2].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[2].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[2].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[2].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[2].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[2].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[3].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[3].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[3].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[3].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[3].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[3].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[3].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[3].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[4].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[4].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[4].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[4].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[4].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[4].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[4].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[4].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[5].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[5].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[5].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[5].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[5].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[5].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[5].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[5].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[6].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[6].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[6].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[6].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[6].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[6].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[6].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[6].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[7].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[7].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[7].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[7].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[7].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[7].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[7].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[7].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[8].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[8].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[8].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[8].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[8].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[8].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[8].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].g_tap[8].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[16]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[17]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[18]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[19]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[20]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[21]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[22]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[23]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_bias[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_scale[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_scale[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_scale[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_scale[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_scale[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_scale[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_scale[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_scale[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_scale[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_scale[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_scale[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_scale[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_scale[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_scale[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_scale[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_scale[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_shift[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_shift[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_shift[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_shift[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_shift[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[4].staging_shift[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[0].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[0].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[0].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[0].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[0].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[0].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[0].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[0].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[1].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[1].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[1].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[1].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[1].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[1].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[1].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[1].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[2].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[2].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[2].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[2].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[2].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[2].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[2].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[2].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[3].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[3].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[3].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[3].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[3].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[3].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[3].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[3].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[4].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[4].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[4].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[4].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[4].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[4].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[4].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[4].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[5].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[5].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[5].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[5].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[5].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[5].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[5].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[5].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[6].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[6].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[6].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[6].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[6].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[6].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[6].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[6].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[7].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[7].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[7].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[7].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[7].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[7].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[7].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[7].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[8].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[8].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[8].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[8].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[8].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[8].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[8].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].g_tap[8].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[16]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[17]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[18]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[19]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[20]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[21]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[22]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[23]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_bias[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_scale[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_scale[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_scale[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_scale[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_scale[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_scale[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_scale[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_scale[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_scale[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_scale[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_scale[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_scale[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_scale[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_scale[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_scale[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_scale[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_shift[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_shift[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_shift[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_shift[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_shift[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[5].staging_shift[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[0].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[0].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[0].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[0].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[0].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[0].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[0].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[0].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[1].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[1].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[1].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[1].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[1].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[1].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[1].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[1].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[2].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[2].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[2].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[2].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[2].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[2].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[2].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[2].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[3].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[3].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[3].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[3].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[3].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[3].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[3].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[3].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[4].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[4].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[4].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[4].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[4].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[4].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[4].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[4].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[5].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[5].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[5].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[5].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[5].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[5].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[5].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[5].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[6].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[6].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[6].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[6].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[6].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[6].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[6].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[6].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[7].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[7].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[7].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[7].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[7].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[7].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[7].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[7].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[8].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[8].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[8].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[8].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[8].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[8].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[8].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].g_tap[8].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[16]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[17]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[18]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[19]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[20]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[21]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[22]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[23]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_bias[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_scale[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_scale[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_scale[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_scale[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_scale[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_scale[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_scale[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_scale[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_scale[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_scale[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_scale[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_scale[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_scale[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_scale[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_scale[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_scale[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_shift[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_shift[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_shift[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_shift[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_shift[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[6].staging_shift[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[0].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[0].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[0].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[0].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[0].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[0].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[0].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[0].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[1].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[1].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[1].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[1].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[1].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[1].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[1].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[1].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[2].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[2].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[2].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[2].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[2].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[2].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[2].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[2].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[3].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[3].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[3].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[3].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[3].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[3].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[3].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[3].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[4].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[4].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[4].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[4].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[4].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[4].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[4].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[4].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[5].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[5].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[5].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[5].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[5].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[5].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[5].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[5].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[6].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[6].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[6].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[6].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[6].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[6].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[6].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[6].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[7].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[7].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[7].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[7].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[7].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[7].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[7].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[7].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[8].staging_weight[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[8].staging_weight[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[8].staging_weight[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[8].staging_weight[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[8].staging_weight[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[8].staging_weight[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[8].staging_weight[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].g_tap[8].staging_weight[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[16]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[17]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[18]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[19]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[20]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[21]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[22]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[23]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_bias[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_scale[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_scale[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_scale[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_scale[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_scale[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_scale[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_scale[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_scale[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_scale[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_scale[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_scale[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_scale[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_scale[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_scale[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_scale[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_scale[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_shift[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_shift[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_shift[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_shift[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_shift[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.g_channel[7].staging_shift[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_activation[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_activation[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_activation[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_activation[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_activation[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_activation[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_activation[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_activation[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_activation[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_activation[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_activation[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_activation[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_activation[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_activation[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_activation[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_activation[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_dilation2$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_column[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_column[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_column[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_column[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_column[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_column[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_column[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_column[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_column[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_row[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_row[10]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_row[11]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_row[12]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_row[13]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_row[14]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_row[15]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_row[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_row[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_row[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_row[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_row[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_row[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_row[7]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_row[8]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_last_row[9]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_stride2$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_zero_point[0]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_zero_point[1]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_zero_point[2]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_zero_point[3]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_zero_point[4]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_zero_point[5]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_zero_point[6]$_DFF_P_/CLK}]\
           [get_pins {u_ring_node.staging_zero_point[7]$_DFF_P_/CLK}]]\
    -to [list [get_pins {u_config_active.active_activation[0]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_activation[10]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_activation[11]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_activation[12]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_activation[13]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_activation[14]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_activation[15]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_activation[1]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_activation[2]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_activation[3]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_activation[4]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_activation[5]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_activation[6]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_activation[7]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_activation[8]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_activation[9]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[0]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[100]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[101]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[102]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[103]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[104]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[105]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[106]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[107]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[108]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[109]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[10]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[110]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[111]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[112]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[113]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[114]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[115]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[116]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[117]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[118]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[119]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[11]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[120]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[121]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[122]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[123]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[124]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[125]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[126]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[127]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[128]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[129]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[12]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[130]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[131]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[132]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[133]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[134]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[135]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[136]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[137]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[138]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[139]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[13]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[140]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[141]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[142]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[143]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[144]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[145]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[146]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[147]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[148]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[149]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[14]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[150]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[151]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[152]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[153]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[154]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[155]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[156]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[157]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[158]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[159]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[15]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[160]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[161]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[162]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[163]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[164]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[165]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[166]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[167]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[168]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[169]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[16]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[170]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[171]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[172]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[173]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[174]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[175]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[176]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[177]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[178]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[179]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[17]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[180]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[181]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[182]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[183]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[184]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[185]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[186]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[187]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[188]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[189]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[18]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[190]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[191]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[19]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[1]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[20]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[21]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[22]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[23]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[24]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[25]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[26]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[27]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[28]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[29]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[2]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[30]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[31]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[32]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[33]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[34]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[35]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[36]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[37]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[38]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[39]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[3]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[40]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[41]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[42]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[43]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[44]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[45]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[46]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[47]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[48]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[49]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[4]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[50]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[51]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[52]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[53]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[54]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[55]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[56]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[57]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[58]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[59]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[5]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[60]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[61]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[62]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[63]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[64]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[65]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[66]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[67]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[68]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[69]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[6]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[70]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[71]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[72]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[73]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[74]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[75]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[76]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[77]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[78]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[79]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[7]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[80]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[81]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[82]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[83]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[84]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[85]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[86]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[87]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[88]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[89]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[8]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[90]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[91]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[92]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[93]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[94]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[95]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[96]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[97]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[98]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[99]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_biases[9]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_dilation2$_DFF_P_/D}]\
           [get_pins {u_config_active.active_floor[0]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_floor[1]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_floor[2]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_floor[3]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_floor[4]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_floor[5]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_floor[6]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_floor[7]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_column[0]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_column[1]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_column[2]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_column[3]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_column[4]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_column[5]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_column[6]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_column[7]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_column[8]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_row[0]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_row[10]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_row[11]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_row[12]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_row[13]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_row[14]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_row[15]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_row[1]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_row[2]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_row[3]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_row[4]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_row[5]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_row[6]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_row[7]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_row[8]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_last_row[9]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_lower_limit[0]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_lower_limit[1]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_lower_limit[2]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_lower_limit[3]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_lower_limit[4]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_lower_limit[5]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_lower_limit[6]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_lower_limit[7]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_lower_limit[8]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_lower_limit[9]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[0]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[100]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[101]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[102]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[103]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[104]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[105]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[106]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[107]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[108]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[109]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[10]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[110]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[111]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[112]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[113]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[114]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[115]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[116]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[117]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[118]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[119]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[11]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[120]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[121]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[122]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[123]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[124]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[125]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[126]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[127]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[12]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[13]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[14]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[15]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[16]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[17]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[18]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[19]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[1]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[20]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[21]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[22]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[23]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[24]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[25]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[26]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[27]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[28]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[29]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[2]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[30]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[31]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[32]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[33]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[34]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[35]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[36]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[37]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[38]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[39]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[3]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[40]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[41]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[42]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[43]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[44]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[45]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[46]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[47]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[48]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[49]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[4]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[50]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[51]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[52]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[53]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[54]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[55]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[56]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[57]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[58]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[59]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[5]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[60]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[61]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[62]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[63]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[64]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[65]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[66]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[67]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[68]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[69]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[6]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[70]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[71]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[72]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[73]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[74]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[75]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[76]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[77]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[78]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[79]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[7]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[80]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[81]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[82]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[83]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[84]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[85]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[86]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[87]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[88]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[89]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[8]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[90]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[91]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[92]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[93]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[94]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[95]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[96]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[97]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[98]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[99]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_scales[9]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[0]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[10]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[11]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[12]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[13]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[14]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[15]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[16]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[17]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[18]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[19]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[1]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[20]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[21]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[22]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[23]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[24]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[25]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[26]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[27]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[28]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[29]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[2]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[30]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[31]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[32]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[33]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[34]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[35]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[36]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[37]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[38]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[39]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[3]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[40]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[41]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[42]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[43]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[44]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[45]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[46]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[47]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[4]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[5]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[6]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[7]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[8]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_shifts[9]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_stride2$_DFF_P_/D}]\
           [get_pins {u_config_active.active_upper_limit[0]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_upper_limit[1]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_upper_limit[2]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_upper_limit[3]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_upper_limit[4]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_upper_limit[5]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_upper_limit[6]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_upper_limit[7]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_upper_limit[8]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_upper_limit[9]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[0]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[100]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[101]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[102]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[103]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[104]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[105]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[106]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[107]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[108]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[109]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[10]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[110]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[111]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[112]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[113]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[114]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[115]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[116]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[117]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[118]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[119]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[11]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[120]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[121]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[122]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[123]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[124]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[125]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[126]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[127]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[128]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[129]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[12]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[130]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[131]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[132]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[133]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[134]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[135]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[136]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[137]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[138]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[139]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[13]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[140]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[141]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[142]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[143]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[144]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[145]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[146]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[147]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[148]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[149]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[14]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[150]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[151]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[152]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[153]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[154]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[155]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[156]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[157]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[158]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[159]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[15]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[160]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[161]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[162]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[163]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[164]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[165]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[166]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[167]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[168]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[169]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[16]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[170]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[171]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[172]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[173]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[174]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[175]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[176]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[177]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[178]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[179]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[17]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[180]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[181]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[182]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[183]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[184]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[185]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[186]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[187]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[188]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[189]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[18]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[190]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[191]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[192]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[193]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[194]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[195]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[196]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[197]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[198]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[199]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[19]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[1]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[200]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[201]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[202]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[203]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[204]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[205]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[206]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[207]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[208]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[209]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[20]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[210]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[211]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[212]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[213]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[214]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[215]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[216]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[217]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[218]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[219]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[21]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[220]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[221]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[222]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[223]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[224]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[225]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[226]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[227]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[228]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[229]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[22]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[230]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[231]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[232]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[233]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[234]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[235]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[236]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[237]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[238]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[239]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[23]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[240]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[241]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[242]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[243]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[244]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[245]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[246]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[247]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[248]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[249]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[24]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[250]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[251]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[252]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[253]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[254]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[255]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[256]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[257]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[258]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[259]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[25]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[260]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[261]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[262]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[263]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[264]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[265]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[266]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[267]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[268]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[269]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[26]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[270]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[271]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[272]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[273]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[274]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[275]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[276]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[277]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[278]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[279]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[27]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[280]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[281]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[282]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[283]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[284]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[285]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[286]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[287]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[288]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[289]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[28]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[290]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[291]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[292]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[293]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[294]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[295]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[296]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[297]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[298]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[299]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[29]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[2]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[300]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[301]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[302]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[303]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[304]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[305]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[306]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[307]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[308]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[309]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[30]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[310]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[311]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[312]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[313]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[314]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[315]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[316]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[317]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[318]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[319]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[31]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[320]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[321]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[322]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[323]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[324]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[325]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[326]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[327]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[328]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[329]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[32]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[330]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[331]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[332]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[333]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[334]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[335]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[336]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[337]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[338]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[339]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[33]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[340]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[341]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[342]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[343]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[344]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[345]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[346]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[347]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[348]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[349]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[34]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[350]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[351]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[352]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[353]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[354]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[355]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[356]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[357]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[358]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[359]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[35]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[360]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[361]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[362]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[363]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[364]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[365]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[366]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[367]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[368]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[369]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[36]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[370]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[371]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[372]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[373]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[374]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[375]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[376]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[377]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[378]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[379]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[37]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[380]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[381]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[382]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[383]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[384]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[385]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[386]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[387]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[388]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[389]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[38]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[390]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[391]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[392]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[393]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[394]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[395]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[396]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[397]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[398]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[399]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[39]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[3]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[400]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[401]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[402]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[403]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[404]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[405]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[406]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[407]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[408]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[409]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[40]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[410]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[411]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[412]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[413]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[414]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[415]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[416]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[417]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[418]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[419]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[41]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[420]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[421]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[422]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[423]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[424]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[425]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[426]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[427]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[428]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[429]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[42]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[430]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[431]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[432]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[433]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[434]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[435]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[436]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[437]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[438]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[439]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[43]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[440]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[441]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[442]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[443]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[444]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[445]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[446]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[447]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[448]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[449]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[44]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[450]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[451]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[452]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[453]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[454]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[455]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[456]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[457]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[458]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[459]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[45]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[460]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[461]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[462]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[463]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[464]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[465]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[466]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[467]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[468]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[469]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[46]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[470]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[471]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[472]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[473]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[474]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[475]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[476]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[477]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[478]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[479]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[47]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[480]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[481]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[482]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[483]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[484]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[485]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[486]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[487]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[488]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[489]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[48]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[490]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[491]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[492]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[493]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[494]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[495]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[496]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[497]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[498]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[499]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[49]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[4]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[500]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[501]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[502]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[503]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[504]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[505]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[506]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[507]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[508]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[509]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[50]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[510]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[511]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[512]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[513]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[514]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[515]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[516]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[517]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[518]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[519]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[51]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[520]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[521]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[522]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[523]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[524]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[525]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[526]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[527]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[528]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[529]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[52]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[530]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[531]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[532]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[533]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[534]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[535]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[536]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[537]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[538]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[539]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[53]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[540]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[541]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[542]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[543]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[544]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[545]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[546]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[547]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[548]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[549]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[54]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[550]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[551]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[552]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[553]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[554]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[555]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[556]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[557]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[558]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[559]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[55]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[560]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[561]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[562]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[563]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[564]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[565]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[566]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[567]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[568]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[569]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[56]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[570]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[571]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[572]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[573]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[574]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[575]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[57]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[58]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[59]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[5]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[60]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[61]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[62]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[63]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[64]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[65]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[66]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[67]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[68]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[69]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[6]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[70]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[71]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[72]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[73]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[74]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[75]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[76]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[77]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[78]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[79]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[7]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[80]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[81]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[82]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[83]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[84]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[85]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[86]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[87]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[88]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[89]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[8]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[90]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[91]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[92]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[93]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[94]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[95]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[96]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[97]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[98]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[99]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_weights[9]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_zero_point[0]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_zero_point[1]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_zero_point[2]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_zero_point[3]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_zero_point[4]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_zero_point[5]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_zero_point[6]$_DFF_P_/D}]\
           [get_pins {u_config_active.active_zero_point[7]$_DFF_P_/D}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 10.0000 [get_ports {m_axis_tlast}]
set_load -pin_load 10.0000 [get_ports {m_axis_tuser}]
set_load -pin_load 10.0000 [get_ports {m_axis_tvalid}]
set_load -pin_load 10.0000 [get_ports {ring_out_valid}]
set_load -pin_load 10.0000 [get_ports {s_axis_tready}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[63]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[62]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[61]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[60]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[59]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[58]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[57]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[56]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[55]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[54]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[53]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[52]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[51]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[50]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[49]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[48]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[47]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[46]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[45]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[44]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[43]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[42]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[41]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[40]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[39]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[38]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[37]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[36]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[35]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[34]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[33]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[32]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[31]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[30]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[29]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[28]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[27]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[26]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[25]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[24]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[23]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[22]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[21]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[20]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[19]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[18]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[17]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[16]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[15]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[14]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[13]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[12]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[11]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[10]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[9]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[8]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[7]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[6]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[5]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[4]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[3]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[2]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[1]}]
set_load -pin_load 10.0000 [get_ports {m_axis_tdata[0]}]
set_load -pin_load 10.0000 [get_ports {ring_out_addr[5]}]
set_load -pin_load 10.0000 [get_ports {ring_out_addr[4]}]
set_load -pin_load 10.0000 [get_ports {ring_out_addr[3]}]
set_load -pin_load 10.0000 [get_ports {ring_out_addr[2]}]
set_load -pin_load 10.0000 [get_ports {ring_out_addr[1]}]
set_load -pin_load 10.0000 [get_ports {ring_out_addr[0]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[31]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[30]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[29]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[28]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[27]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[26]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[25]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[24]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[23]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[22]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[21]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[20]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[19]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[18]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[17]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[16]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[15]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[14]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[13]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[12]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[11]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[10]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[9]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[8]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[7]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[6]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[5]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[4]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[3]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[2]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[1]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[0]}]
set_load -pin_load 10.0000 [get_ports {ring_out_hop[2]}]
set_load -pin_load 10.0000 [get_ports {ring_out_hop[1]}]
set_load -pin_load 10.0000 [get_ports {ring_out_hop[0]}]
set_load -pin_load 10.0000 [get_ports {ring_out_kind[1]}]
set_load -pin_load 10.0000 [get_ports {ring_out_kind[0]}]
set_load -pin_load 10.0000 [get_ports {scan_out[17]}]
set_load -pin_load 10.0000 [get_ports {scan_out[16]}]
set_load -pin_load 10.0000 [get_ports {scan_out[15]}]
set_load -pin_load 10.0000 [get_ports {scan_out[14]}]
set_load -pin_load 10.0000 [get_ports {scan_out[13]}]
set_load -pin_load 10.0000 [get_ports {scan_out[12]}]
set_load -pin_load 10.0000 [get_ports {scan_out[11]}]
set_load -pin_load 10.0000 [get_ports {scan_out[10]}]
set_load -pin_load 10.0000 [get_ports {scan_out[9]}]
set_load -pin_load 10.0000 [get_ports {scan_out[8]}]
set_load -pin_load 10.0000 [get_ports {scan_out[7]}]
set_load -pin_load 10.0000 [get_ports {scan_out[6]}]
set_load -pin_load 10.0000 [get_ports {scan_out[5]}]
set_load -pin_load 10.0000 [get_ports {scan_out[4]}]
set_load -pin_load 10.0000 [get_ports {scan_out[3]}]
set_load -pin_load 10.0000 [get_ports {scan_out[2]}]
set_load -pin_load 10.0000 [get_ports {scan_out[1]}]
set_load -pin_load 10.0000 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_rst_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {m_axis_tready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_valid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_rst_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tlast}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tuser}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tvalid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_mode}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_addr[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_addr[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_addr[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_addr[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_addr[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_addr[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[31]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[30]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[29]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[28]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[27]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[26]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[25]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[24]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[23]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[22]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[21]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[20]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[19]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[18]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[17]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[16]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_hop[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_hop[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_hop[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_kind[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_kind[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[63]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[62]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[61]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[60]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[59]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[58]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[57]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[56]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[55]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[54]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[53]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[52]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[51]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[50]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[49]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[48]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[47]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[46]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[45]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[44]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[43]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[42]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[41]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[40]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[39]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[38]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[37]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[36]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[35]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[34]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[33]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[32]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[31]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[30]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[29]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[28]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[27]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[26]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[25]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[24]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[23]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[22]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[21]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[20]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[19]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[18]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[17]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[16]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[17]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[16]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_case_analysis 1 [get_ports {scan_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
###############################################################################
# Design Rules
###############################################################################

