# Keady-PPHT top, functional mode

# clocks
create_clock -name clk -period 666 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Scan enable is held low, because the functional mode never shifts.
set_case_analysis 0 [get_ports scan_en]

# partition constants
# The partitions count their index up from the constant 0 at u_accum0, so u_accum1 to u_accum3 see 1, 2
# and 3 on acc_id_in. Their views time these pins but carry no logic function, so the bits that are 1
# are stated here.
set_case_analysis 1 [get_pins {u_accum1/acc_id_in[0] u_accum2/acc_id_in[1] u_accum3/acc_id_in[0] u_accum3/acc_id_in[1]}]
# The index bits that are 0, for the same reason.
set_case_analysis 0 [get_pins {u_accum1/acc_id_in[1] u_accum2/acc_id_in[0]}]
# Scan enable passes up the stack unchanged and is low in this mode.
set_case_analysis 0 [get_pins {u_accum1/scan_en u_accum2/scan_en u_accum3/scan_en}]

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

# edge map in (s_axis)
# s_axis_tready is the loader's ready register ANDed with the output of the clk reset synchronizer,
# whose second stage is a clk register. The release of reset is therefore an ordinary clk path to the
# port and is timed under the s_axis budget. The assertion passes the synchronizer's asynchronous
# clear, an arc that the timer does not follow, so it is bounded only where rst_n meets the clear
# pins (below). It needs no more, since reset is asserted without regard to either clock.
set edge_map_in [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast s_axis_tuser}]
set_input_delay {*}$outside -max 290 $edge_map_in
set_input_delay {*}$outside -min 0 $edge_map_in
set_output_delay {*}$outside -max 290 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# segments out (m_axis)
# m_axis_tvalid is gated by the clk reset synchronizer's output and constrained as s_axis_tready is.
set segments_out [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_input_delay {*}$outside -max 320 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 320 $segments_out
set_output_delay {*}$outside -min 0 $segments_out

# register port (reg_clk)
# reg_ack is gated by the output of the reg_clk reset synchronizer, which either reset asserts. As for
# s_axis_tready, its release is a reg_clk path under the register port budget, and its assertion is
# bounded where the resets meet the synchronizer's clear pins.
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_side -max 1800 $register_in
set_input_delay {*}$register_side -min 0 $register_in
set_output_delay {*}$register_side -max 1800 $register_out
set_output_delay {*}$register_side -min 0 $register_out

# scan, static in this mode
set scan_clk_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$outside -max 143 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 143 $scan_clk_in
set_input_delay {*}$outside -min 0 $scan_clk_in
set_output_delay {*}$outside -max 143 $scan_clk_out
set_output_delay {*}$outside -min 0 $scan_clk_out
set_input_delay {*}$register_side -max 800 [get_ports {scan_in[11]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$register_side -max 800 [get_ports {scan_out[11]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[11]}]
# Each scan output carries the last flop of a chain, which has no function while scan enable is low.
# Chains 0 to 7 return through up to three partitions without a register, so their setup is checked
# in shift mode alone. Hold stays checked.
set_false_path -setup -to [get_ports {scan_out[*]}]
# Each scan input feeds only the scan inputs of flops, which are ignored while scan enable is low. Chains
# 2 to 7 pass up to three partitions without a register before their first flop, so their setup is
# likewise checked in shift mode alone. Hold stays checked.
set_false_path -setup -from [get_ports {scan_in[*]}]

# asynchronous resets
# rst_n and reg_rst_n are asserted at any time and released through two-stage reset synchronizers,
# so they get a one-period bound and no hold check instead of a clocked input delay.
set_max_delay 666 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# register port crossings
# Each crossing is bounded by one clk period with no hold check. The request level enters the clk half
# through the first stage of a two-stage synchronizer.
set_max_delay 666 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_cells u_register_file.u_request_sync.stage1*]
set_false_path -hold -from [get_clocks reg_clk] -to [get_cells u_register_file.u_request_sync.stage1*]
# The held write enable, address and data are read in the clk half only once the request level has
# passed its synchronizer, two clk edges after they settle.
set_max_delay 666 -ignore_clock_latency -from [get_cells u_register_bridge.hold_*] -to [get_clocks clk]
set_false_path -hold -from [get_cells u_register_bridge.hold_*] -to [get_clocks clk]
# The acknowledge level returns to the reg_clk half through a two-stage synchronizer.
set_max_delay 666 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_register_bridge.u_acknowledge_sync.stage1*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_register_bridge.u_acknowledge_sync.stage1*]
# The synchronized clk reset clears both stages of the reg_clk half's reset synchronizer at once, and
# its release passes their two edges.
set_max_delay 666 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_register_bridge.u_reset_sync.stage*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_register_bridge.u_reset_sync.stage*]
# The read data are held by the clk half from before the acknowledge rises until the request drops,
# and the reg_clk half loads them only once the acknowledge has passed its synchronizer.
set_max_delay 666 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_register_bridge.rdata_q*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_register_bridge.rdata_q*]
