# Keady-PPHT accumulator partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 124000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# power from the testbench's sustained workload
[power]
workload = "test=workload"
macro_mw.fakeram_256x64 = 1.5

# Outline from 62 % starting utilization: 278.1 x 93 um
[[goal]]
figure = "die_area_um2"
max = 25864
