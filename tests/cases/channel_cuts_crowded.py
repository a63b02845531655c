#!/usr/bin/env python3
# Global route of the top with 1,320 nets across the south channel at x = 206 um

import os
import sys

GCELL = 570
SOUTH_ROWS = [25080 + GCELL * row for row in range(20)]
LAYERS = ("M2", "M4", "M6")


def net(name, boxes):
    lines = [name, "("]
    lines += [f"{xl} {yl} {xh} {yh} {layer}" for xl, yl, xh, yh, layer in boxes]
    lines.append(")")
    return lines


output = sys.argv[1]
os.makedirs(output, exist_ok=True)

# Route guides
# 20 nets run the length of the south channel and 1,300 only across the middle of
# T3, so the cut at x = 206 um gets 1,320 nets on its 1,275 usable tracks and every
# other cut stays within its count. One net drops over a bank on M7 and crosses
# no cut.
lines = []
for index in range(20):
    row = SOUTH_ROWS[index % len(SOUTH_ROWS)]
    layer = LAYERS[index % len(LAYERS)]
    lines += net(f"through_{index}", [(12540, row, 399570, row + GCELL, layer)])
for index in range(1300):
    row = SOUTH_ROWS[index % len(SOUTH_ROWS)]
    layer = LAYERS[index // len(SOUTH_ROWS) % len(LAYERS)]
    lines += net(f"middle_{index}", [
        (180120, row, 180690, row + GCELL, "M3"),
        (180120, row, 230280, row + GCELL, layer),
        (229710, row, 230280, row + GCELL, "M3"),
    ])
lines += net("over_bank", [
    (55860, 36480, 56430, 120000, "M7"),
    (55860, 119430, 56430, 120000, "M6"),
])
with open(os.path.join(output, "route.guide"), "w") as guide:
    guide.write("\n".join(lines) + "\n")

# Router log and congestion report
# The log's last congestion table shows an overflow of 3, all of it in one
# gcell of the south channel at the cut.
with open(os.path.join(output, "5_1_grt.log"), "w") as log:
    log.write("""[INFO GRT-0096] Final congestion report:
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
---------------------------------------------------------------------------------------
M1                   0             0            0.00%             0 /  0 /  0
M2               41000         12000           29.27%             1 /  0 /  1
M3               52000          4000            7.69%             0 /  0 /  0
M4               43000         12000           27.91%             1 /  0 /  1
M5               40000          3000            7.50%             0 /  0 /  0
M6               32000         11000           34.38%             1 /  0 /  1
M7               30000          2000            6.67%             0 /  0 /  0
---------------------------------------------------------------------------------------
Total           238000         44000           18.49%             3 /  0 /  3

[INFO GRT-0018] Total wirelength: 25000 um
""")
with open(os.path.join(output, "congestion.rpt"), "w") as report:
    report.write("""violation type: Horizontal congestion
\tsrcs: net:middle_0 net:middle_20 net:middle_40
\tcomment: capacity:21 usage:24 overflow:3
\tbbox = (205.8600, 30.2100) - (206.4300, 30.7800) on Layer -
""")

# Channel extents of the top that the guides were drawn for
with open(os.path.join(output, "channels.txt"), "w") as channels:
    channels.write("south 24.6 60.36\nnorth 236.4 248.4\n")
