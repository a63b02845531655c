# Uganda-BTB scanner partition: targets of the specification
kind = "block"
kit = "asap7"
cells = 40000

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

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline at RTL freeze: the strip under the four banks, 388 um long, at 50%
# utilization of about 1,710 um2 of placed cells, with its core margins
[[goal]]
figure = "die_area_um2"
max = 4100
