# Uganda-BTB scanner partition
include = "signoff/btb_scanner.limits.toml"
design = "designs/btb_scanner.json"

[vars]
results = "build/btb_scanner/results/asap7/btb_scanner/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/btb_scanner_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btb_scanner_shift.sdc"]

# Port budgets, the top's share of each path (derived in the partition SDCs). Every
# pin is driven and loaded as at the top.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["fill_valid", "fill_addr*", "fill_data*"]
input_ns = [0.0, 0.68]

[[timing.port]]
name = ["fill_ready"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["fill_stop", "flush", "line_hold"]
input_ns = [0.045, 0.3]

[[timing.port]]
name = ["line_valid", "line_addr*", "slot_valid*", "slot_class*", "slot_position*", "slot_offset*", "slot_same_page*", "cross_page*"]
output_ns = [0.0, 0.98]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.055, 0.4]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.035, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.035, 3.0]
output_ns = [0.0, 3.0]

# scan, stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains stitched by placement; scan_out is tied low in the RTL"
