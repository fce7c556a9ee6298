# Keady-PPHT walker partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000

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
macro_mw.fakeram_256x128 = 2.5

# Outline from 62 % starting utilization: 176 x 172 um
[[goal]]
figure = "die_area_um2"
max = 30273
