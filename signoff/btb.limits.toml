# Uganda-BTB top level: targets of the specification
kind = "block"
kit = "asap7"
cells = 30000

[timing]
max_delay_ns = 1.176

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# lookup, west edge
[[timing.port]]
name = ["lookup_valid", "lookup_addr*"]
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# fill, south edge
[[timing.port]]
name = ["fill_valid", "fill_addr*", "fill_data*"]
modes = ["func"]
input_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["fill_ready"]
modes = ["func"]
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# prediction, east edge
[[timing.port]]
name = ["pred_valid", "pred_hit", "pred_class*", "pred_position*", "pred_target*"]
modes = ["func"]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# register port, north edge
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*"]
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# scan chains at the tester
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# clocks, resets and test controls
[[timing.port]]
name = ["clk", "reg_clk", "rst_n", "reg_rst_n", "scan_en", "test_mode"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained fill rate, lines per 1000 core cycles, with lookups in other banks
[[goal]]
figure = "bench_lines_per_kcycle"
min = 1000

# longest lookup-to-prediction latency seen by the bench, in core cycles
[[goal]]
figure = "bench_lookup_latency_cycles"
max = 5

# outline at RTL freeze: 411.97 um wide (four 88.02 um banks, 12 um gaps and
# strips) by 12 + 176.04 + 12 um of channels and banks, plus the scanner strip at
# 50% utilization (about 9.3 um) and a 3 um fill-pin strip, about 87,500 um2,
# rounded up to the row grid
[[goal]]
figure = "die_area_um2"
max = 88500
