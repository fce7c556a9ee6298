# Keady-PPHT top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000

[timing]
max_delay_ns = 0.714

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# power from the testbench's sustained workload
[power]
workload = "test=workload"
macro_mw.fakeram7_2048x39 = 3.0

[[goal]]
figure = "bench_max_decision_latency"
max = 25

[[goal]]
figure = "bench_update_cycles"
max = 8.0

# Outline from 62 % starting utilization per partition: 278.1 x 556.2 um
[[goal]]
figure = "die_area_um2"
max = 154680
