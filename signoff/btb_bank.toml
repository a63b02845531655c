# Uganda-BTB bank partition, placed four times
include = "signoff/btb_bank.limits.toml"
design = "designs/btb_bank.json"

[vars]
results = "build/btb_bank/results/asap7/btb_bank/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/btb_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btb_bank_shift.sdc"]

# SRAM, one per way
[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.v"]

# Port budgets, the top's share of each path (derived in the partition SDCs). Every
# pin is driven and loaded as at the top.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["insert_valid", "sweep", "insert_set*", "insert_tag*", "insert_slot_valid*", "insert_same_page*", "insert_slots*"]
input_ns = [0.03, 0.9]
[[timing.port]]
name = ["lookup_valid", "lookup_tag*", "lookup_set*", "lookup_word*"]
input_ns = [0.0, 0.9]

[[timing.port]]
name = ["result_hit", "result_same_page", "result_slot*"]
output_ns = [0.0, 0.98]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.03, 0.4]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.06, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.06, 3.0]
output_ns = [0.0, 3.0]

# scan, stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains stitched by placement; scan_out is tied low in the RTL"
