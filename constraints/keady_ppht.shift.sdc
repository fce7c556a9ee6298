# Keady-PPHT top, scan shift mode

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Scan enable is held high, so that every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# partition constants
# The partitions count their index up from the constant 0 at u_accum0, so u_accum1 to u_accum3 see 1, 2
# and 3 on acc_id_in. Their views time these pins but carry no logic function, so the bits that are 1
# are stated here.
set_case_analysis 1 [get_pins {u_accum1/acc_id_in[0] u_accum2/acc_id_in[1] u_accum3/acc_id_in[0] u_accum3/acc_id_in[1]}]
# The index bits that are 0, for the same reason.
set_case_analysis 0 [get_pins {u_accum1/acc_id_in[1] u_accum2/acc_id_in[0]}]
# Scan enable passes up the stack unchanged and is high in this mode.
set_case_analysis 1 [get_pins {u_accum1/scan_en u_accum2/scan_en u_accum3/scan_en}]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The pool SRAMs have only a typical view, so their own delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# clk side ports, tester budget
set clock_side_in [get_ports {s_axis_* m_axis_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]} -filter "direction == input"]
set clock_side_out [get_ports {s_axis_tready m_axis_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]} -filter "direction == output"]
set_input_delay {*}$outside -max 2000 $clock_side_in
set_input_delay {*}$outside -min 0 $clock_side_in
set_output_delay {*}$outside -max 2000 $clock_side_out
set_output_delay {*}$outside -min 0 $clock_side_out

# reg_clk side ports, tester budget
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[11]}]
set register_out [get_ports {reg_ack reg_rdata[*] scan_out[11]}]
set_input_delay {*}$register_side -max 2000 $register_in
set_input_delay {*}$register_side -min 0 $register_in
set_output_delay {*}$register_side -max 2000 $register_out
set_output_delay {*}$register_side -min 0 $register_out

# Scan enable reaches the scan flops of both clocks, so it is timed against each.
set_input_delay {*}$outside -max 2000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$register_side -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$register_side -min 0 -add_delay [get_ports scan_en]

# asynchronous resets
# rst_n and reg_rst_n are asserted at any time and released through two-stage reset synchronizers,
# so they get a one-period bound and no hold check instead of a clocked input delay.
set_max_delay 666 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# register port crossings
# Each chain stays in one clock, and the crossings keep their synchronizers in this mode, so each
# crossing is bounded as in the functional mode, by one clk period with no hold check. The request
# level enters the clk half through the first stage of a two-stage synchronizer.
set_max_delay 666 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_cells u_register_file.u_request_sync.stage1*]
set_false_path -hold -from [get_clocks reg_clk] -to [get_cells u_register_file.u_request_sync.stage1*]
# The held write enable, address and data are read in the clk half only once the request level has
# passed its synchronizer, two clk edges after they settle.
set_max_delay 666 -ignore_clock_latency -from [get_cells u_register_bridge.hold_*] -to [get_clocks clk]
set_false_path -hold -from [get_cells u_register_bridge.hold_*] -to [get_clocks clk]
# The acknowledge level returns to the reg_clk half through a two-stage synchronizer.
set_max_delay 666 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_register_bridge.u_acknowledge_sync.stage1*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_register_bridge.u_acknowledge_sync.stage1*]
# The clk reset that crosses into the reg_clk half, and the output of that half's reset
# synchronizer, are held released by scan enable here, so that crossing carries no path in this mode.
# The read data are held by the clk half from before the acknowledge rises until the request drops,
# and the reg_clk half loads them only once the acknowledge has passed its synchronizer.
set_max_delay 666 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_register_bridge.rdata_q*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_register_bridge.rdata_q*]
