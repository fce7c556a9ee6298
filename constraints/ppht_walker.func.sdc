# Walker partition, functional mode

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
# The pixel-map SRAMs have only a typical view, so their own delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 143 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 143 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# top region interface, registered on both sides of the west edge
set inputs [get_ports -filter "direction == input && name != clk && name != scan_en && name !~ scan_in*" *]
set outputs [get_ports -filter "direction == output && name !~ scan_out*" *]
set_input_delay {*}$outside -max 400 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 400 $outputs
set_output_delay {*}$outside -min 0 $outputs
