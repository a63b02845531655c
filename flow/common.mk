# ORFS settings shared by the three levels, included by each level's config.mk

FLOW_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(realpath $(FLOW_DIR)/..)
LEVEL_DIR := $(FLOW_DIR)/$(DESIGN_NAME)
export FLOW_LIB = $(FLOW_DIR)/lib

export PLATFORM = asap7
export DESIGN_NICKNAME = $(DESIGN_NAME)

# Constraints
# The functional SDC drives the flow, with scan_en and test_mode left free so that
# shift paths get hold repair as well. A clock-only file in build/ stands in until
# constraints/ has one for this level.
FUNC_SDC = $(PROJECT_DIR)/constraints/$(DESIGN_NAME)_func.sdc
export SDC_FILE = $(if $(wildcard $(FUNC_SDC)),$(FUNC_SDC),$(PROJECT_DIR)/build/$(DESIGN_NAME)/clock_only.sdc)
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Libraries and corners
# The platform puts DFFHQx4 back into the list, so the list is overridden here.
# Yosys then maps flops to DFFHQN, which have a scan twin (SDFH).
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
export DONT_USE_CELLS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LEVEL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LEVEL_FAST_LIBS)

# Repair
# Slew and capacitance are repaired to 85% of their limits, because routed wires
# came out longer than the placement estimate (a port buffer of the scanner was 12%
# over its slew limit at sign-off).
export SLEW_MARGIN = 15
export CAP_MARGIN = 15

# Synthesis
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
# The level's floorplan script places macros and pins, so ORFS runs neither its
# macro placer's choice nor its pin placer.
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan.tcl
export PDN_TCL = $(LEVEL_DIR)/power_grid.tcl
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/setup.tcl

# Placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/eco.tcl

# Repair margins
# Hold inside a partition reads 4 to 6 ps worse in flat timing than alone, so a
# block keeps 5 ps in hand at sign-off, and the flow asks 3 ps more for its own
# parasitic estimates. The top uses the same margins.
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 5
# The top's, which the partitions' budget views need for the inputs whose hold they
# own (flow/lib/views.tcl)
export TOP_HOLD_SLACK_MARGIN = 20

# Hold repair takes the kit's delay cells (sourced by each level's setup.tcl)
export HOLD_CELLS_TCL = $(FLOW_LIB)/hold_cells.tcl

# Clock tree
# The ports' budgets count from the registers' mean clock arrival, so the tree's
# own repair is skipped and clock.tcl repairs once the SDC has been read again.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_LIB)/clock.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/route.tcl
export MIN_ROUTING_LAYER = M2

# Reports
export SKIP_REPORT_METRICS = 1
