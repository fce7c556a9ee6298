# Accumulator partition, functional mode

# clock
create_clock -name clk -period 666 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# Scan enable is held low, because the functional mode never shifts.
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The lane SRAMs have only a typical view, so their own delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# clock feedthrough
# clk_out carries clk north to the partition above through its own chain of buffers, and the partition
# above counts one such delay into its port budgets. The chain is timed as a path from the clock port,
# each edge against the same edge one period later, which bounds it to 100 ps.
set_output_delay -clock clk -rise -max 545 [get_ports clk_out]
set_output_delay -clock clk -rise -min 0 [get_ports clk_out]
set_output_delay -clock clk -clock_fall -fall -max 545 -add_delay [get_ports clk_out]
set_output_delay -clock clk -clock_fall -fall -min 0 -add_delay [get_ports clk_out]

# broadcast, buffered from south to north
set broadcast_in [get_ports {bc_in_valid bc_in_op[*] bc_in_x[*] bc_in_y[*]}]
set broadcast_out [get_ports {bc_out_valid bc_out_op[*] bc_out_x[*] bc_out_y[*]}]
set_input_delay {*}$outside -max 402 $broadcast_in
set_input_delay {*}$outside -min 0 $broadcast_in
set_output_delay {*}$outside -max 114 $broadcast_out
set_output_delay {*}$outside -min 0 $broadcast_out

# peak return, registered on the way south
set peak_in [get_ports {pk_in_valid[*] pk_in_count[*] pk_in_angle[*]}]
set peak_out [get_ports {pk_out_valid[*] pk_out_count[*] pk_out_angle[*]}]
set_input_delay {*}$outside -max 402 $peak_in
set_input_delay {*}$outside -min 0 $peak_in
set_output_delay {*}$outside -max 466 $peak_out
set_output_delay {*}$outside -min 0 $peak_out

# reset chain
set_input_delay {*}$outside -max 352 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_output_delay {*}$outside -max 352 [get_ports rst_n_out]
set_output_delay {*}$outside -min 0 [get_ports rst_n_out]

# partition index
set_input_delay {*}$outside -max 300 [get_ports {acc_id_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {acc_id_in[*]}]
set_output_delay {*}$outside -max 300 [get_ports {acc_id_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {acc_id_out[*]}]
# The index never changes while the clock runs, since the top ties it to 0 at u_accum0 and each copy
# adds a constant 1. Its +1 from acc_id_in to acc_id_out therefore has no setup check, which the clock
# latency's derates alone would fail within a 93 ps share. Hold stays checked.
set_false_path -setup -from [get_ports {acc_id_in[*]}] -to [get_ports {acc_id_out[*]}]

# scan
set scan_in_ports [get_ports {scan_en scan_in[*] scan_ret_in[*]}]
set scan_out_ports [get_ports {scan_en_out scan_out[*] scan_fwd_out[*]}]
set_input_delay {*}$outside -max 143 $scan_in_ports
set_input_delay {*}$outside -min 0 $scan_in_ports
set_output_delay {*}$outside -max 143 $scan_out_ports
set_output_delay {*}$outside -min 0 $scan_out_ports
