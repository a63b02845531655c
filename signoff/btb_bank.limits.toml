# Uganda-BTB bank partition, placed four times: targets of the specification
kind = "block"
kit = "asap7"
cells = 38000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# SRAM power, an estimate
[power]
macro_mw.fakeram_256x128 = 3.5

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline at RTL freeze: 88.02 x 176.04 um at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 15500
