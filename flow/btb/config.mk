# Top level: the scanner and four banks as hardened blocks, with the top's own logic
# in the channels between them

export DESIGN_NAME = btb
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Sources
# The partitions are black boxes here and enter the layout as their placed views.
RTL_DIR = $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
export SYNTH_BLACKBOXES = btb_scanner btb_bank
# Yosys checks the whole hierarchy before it cuts the partitions out, and the banks'
# SRAMs are known only from their Liberty.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

VIEWS = $(foreach partition,btb_scanner btb_bank,$(PROJECT_DIR)/build/$(partition)/views/$(partition))
export ADDITIONAL_LEFS = $(addsuffix .lef,$(VIEWS))
# Timing: the partitions' budget views (flow/lib/budgets.tcl). In a budget view each
# port's timing is what the partition's budget leaves it wherever that is longer
# than the layout's own. The flow then repairs the top's share of every path through
# a partition pin against the budget, as check-bank-budgets measures it, and not
# only against the cycle: with the timing views, the straps of run 20 moved bank 3's
# scan_out[2] 18.4 ps past its setup budget and bank 2's lookup_valid 3.0 ps under
# its hold budget while every path met the cycle, and run 29's fill pins took 46.7 ps
# past the scanner's. The top's own views, and sign-off, read the timing views.
LEVEL_SLOW_LIBS = $(PROJECT_DIR)/build/btb_scanner/views/btb_scanner_budget_slow.lib \
  $(PROJECT_DIR)/build/btb_bank/views/btb_bank_budget_slow.lib
LEVEL_FAST_LIBS = $(PROJECT_DIR)/build/btb_scanner/views/btb_scanner_budget_fast.lib \
  $(PROJECT_DIR)/build/btb_bank/views/btb_bank_budget_fast.lib
export ADDITIONAL_GDS = $(foreach partition,btb_scanner btb_bank,\
  $(PROJECT_DIR)/build/$(partition)/results/asap7/$(partition)/base/6_final.gds)

# Floorplan
# The south channel is 25.5 um, not the specification's 12. The page table alone is
# about 1,900 um2 of cells, half of the rows of a 12 um channel, and no placement of
# it in a 12 um channel, south or north, routed: the global route kept 190,802 units
# of overflow with the table free in the south channel, and 52,765 and 57,601 with
# it as an array in the north channel (runs/14). With the two-lane table, 20.1 and
# 22.8 um kept 3,915 and 47 units, and 25.5 um none (runs/14). The die is the scanner
# strip (3 + 10.53 um), this channel, the banks (176.04 um) and the 12 um north
# channel.
export DIE_AREA = 0 0 411.972 227.07
export CORE_AREA = 0.54 0.54 411.432 226.53
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Partitions' final databases
# global_place.tcl reads the partitions' scan chains from them, and clock_taps.tcl
# their clock insertion (named here so that the stages' stamps count them).
export PARTITION_DATABASES = $(foreach partition,btb_scanner btb_bank,\
  $(PROJECT_DIR)/build/$(partition)/results/asap7/$(partition)/base/6_final.odb)

# Scan
# The top's own flops fill its two chains and the heads of the fourteen partition
# chains, an equal share ahead of each (global_place.tcl), so that all sixteen come
# out near one length.
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place.tcl
# Sourced by setup.tcl in every stage: moves cells off the partitions before each
# detailed placement (named here so that the stages' stamps count it)
export PLACEMENT_HOOK_TCL = $(LEVEL_DIR)/placement.tcl

# Placement
# The placer's congestion estimate counts the partitions, over which only M7 is
# free, as overflow everywhere and diverges. Congestion of the channels is judged by
# the global router instead.
# The target density is 0.45: at 0.60 the page table and T3 filled 57% of the box
# x = 200 to 280 um, y = 30 to 50 um (25 pins per um2), where every detailed-route
# violation, the worst slew pins and the setup paths' detours were; a trial at 0.45
# put 43% there and left 15,310 violations after the first detailed-route round
# instead of 19,110, with the same setup after the global route's repair (runs/09).
export PLACE_DENSITY = 0.45
export GPL_ROUTABILITY_DRIVEN = 0
# Placement ECO: port buffers at their pins (place_repair.tcl), so that the fill
# port's buffers stay in the strip under the scanner
export PORT_BUFFERS_AT_PINS = 1

# Clock tree
# The top's own trunk runs along the south channel, with a tap to each partition and
# groups of the top's registers, and the tree builder grows only below those groups.
# After the tree, every tap and group is delayed to one arrival, and the common
# post-tree step follows.
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/clock_taps.tcl
# The north channel's west group is balanced as if it arrived 20 ps earlier than the
# placement estimate reads it. Routed, its mean came 84 ps under that estimate, and
# the slowest flavours of the routed repair left it about 20 ps before the other
# branches, where it set the flat skew (97.1 ps at SS, runs/21 and runs/26). A delay
# of that size at its root takes the skew to 82.7 ps with no worst slack lost
# (runs/27).
export CLOCK_BRANCH_EARLY = clk_leaf_north_0 20

# Routing
# Only M7 crosses the partitions, so every west-to-east wire keeps to a channel.
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route_end.tcl
# The repair on the global route's parasitics runs in route_end.tcl instead of the
# stage script, whose incremental routes close with the router's default of 50
# rounds and no congestion allowance. With the overflow that the south channel kept,
# the first such close ran for over 30 minutes and the next stopped with GRT-0116.
export SKIP_INCREMENTAL_REPAIR = 1
# The global route keeps about 1,200 units of overflow in the middle of the south
# channel, where the page table is densest, and it stays there from the 10th round
# to the 30th (runs/08). This first pass lets it stand after 15 rounds, so that
# detailed routing and sign-off show where it lands.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose -allow_congestion
# Layer assignment that weighs each layer's resistance. With the stock assignment
# the long nets of the page table and the clock trunk landed on M2 and M3 (46 and 36
# ohm/um against 12 on M6), and the global route's parasitics read -480.6 ps of setup
# and -90 ps at the scanner's fill_valid pin where the tree's estimate read +25.6
# and +42.5; with it, -28.8 ps of setup and +1.5 ps of hold, with no overflow
# (runs/09). Raising M2 and M3's derating to 0.5 instead left 1,770 units of overflow
# and -527 ps.
export ENABLE_RESISTANCE_AWARE = 1
# The flow repairs slew, capacitance, setup and hold on the global route's
# parasitics. At 29.82 um, with overflow left, that repair ran 38 minutes on detoured
# wires before the antenna step dropped the routes (EST-0005, runs/08); the first
# pass therefore routed unrepaired (setup -566 ps, 628 slew pins at sign-off).
# The platform has no antenna diode to insert, so the antenna step stays off.
export SKIP_ANTENNA_REPAIR = 1
# Detailed routing stops after 15 rounds. At 29.82 um the first three rounds left
# 28,628, 10,212 and 1,287 violations (runs/08); a route that has not converged by
# the fifteenth is not worth more time.
export DETAILED_ROUTE_END_ITERATION = 15

# Repair margins of the top
# The base layout of runs/09 read +5.6 ps of setup after the global route's repair and
# -112.7 ps at sign-off, where the routed nets from the scanner's page pins into
# the page table carried more load than estimated; hold read +3.8 ps in the flow and
# -12.1 ps at FF (scan-in pins between the west and east leaves of the south trunk);
# 180 pins broke the slew limit at 0.42 to 0.46 ns where the repair aimed at 0.27.
# The top therefore repairs with more in hand than the partitions.
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = $(TOP_HOLD_SLACK_MARGIN)
export SLEW_MARGIN = 25
export CAP_MARGIN = 25

# Clock ECO: the core clock's branches balanced on the routed layout by flavour swaps
# (eco_clock.tcl), within 8 ps of the middle of their spread where the swaps reach
export ECO_CLOCK_BALANCE = $(FLOW_LIB)/eco_clock.tcl
export ECO_CLOCK_TOLERANCE = 8
export ECO_CLOCK_ROUNDS = 3
