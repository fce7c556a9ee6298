# Accumulator partition, scan shift mode

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# Scan enable is held high, so that every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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
set_output_delay -clock clk -rise -max 9879 [get_ports clk_out]
set_output_delay -clock clk -rise -min 0 [get_ports clk_out]
set_output_delay -clock clk -clock_fall -fall -max 9879 -add_delay [get_ports clk_out]
set_output_delay -clock clk -clock_fall -fall -min 0 -add_delay [get_ports clk_out]

# every port but the clock feedthrough, tester budget
set inputs [all_inputs -no_clocks]
set outputs [get_ports -filter "direction == output && name != clk_out" *]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min 0 $outputs
