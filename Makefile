# Uganda-BTB implementation flow, one ORFS run per level in build/LEVEL

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
BUILD := $(CURDIR)/build
STAMP := $(CURDIR)/flow/stamp.py
PARTITIONS := btb_scanner btb_bank
LEVELS := $(PARTITIONS) btb

export FLOW_HOME

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

# Threads are pinned per level, because the tools' results follow the thread count
# and a stage's stamp counts it. The top runs at 8 from runs/09 on. NUM_CORES sets
# only the sign-off command's jobs; before runs/12 it set the partitions' threads too,
# and make signoff NUM_CORES=8 began to rebuild them.
CORES_btb ?= 8
CORES_btb_scanner ?= 6
CORES_btb_bank ?= 6
# The flow's own steps run one at a time (-j1): its do- targets are not ordered for
# parallel make, and make -j2 signoff ran a bank's macro placement before its
# floorplan was written. Levels may still build side by side.
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) NUM_CORES=$(or $(CORES_$(1)),$(NUM_CORES))
results = $(BUILD)/$(1)/results/asap7/$(1)/base
stamps = $(BUILD)/$(1)/stamps

.PHONY: FORCE
FORCE:

# Settings of a level as ORFS sees them
define level_rules
.PHONY: $(1)-vars
$(1)-vars:
	@$(call orfs,$(1)) vars >/dev/null
endef

# One stage of a level
# A stage reruns when the hash in its .in stamp changes: its settings, the project
# files they name, and the .out hash of the stage before. The .out stamp is touched
# on every run but rewritten only when the results differ, so later stages follow
# content, not dates.
# $(1) level, $(2) stage, $(3) ORFS stage whose settings count, $(4) stage before,
# $(5) ORFS steps, $(6) results, $(7) further inputs, $(8) further prerequisites
define stage
$(call stamps,$(1))/$(2).in: $(1)-vars $(if $(4),$(call stamps,$(1))/$(4).out) $(8) FORCE
	@$(STAMP) $$@ --vars $(BUILD)/$(1)/objects/asap7/$(1)/base/vars.sh --stage $(3) \
		--work-home $(BUILD)/$(1) $(if $(4),$(call stamps,$(1))/$(4).out) $(7)
	@for result in $(6); do [ -e $$$$result ] || touch $$@; done

$(call stamps,$(1))/$(2).out: $(call stamps,$(1))/$(2).in
	$(call orfs,$(1)) $(5)
	@$(STAMP) $$@ $(6)
	@touch $$@

.PHONY: $(1)-$(2)
$(1)-$(2): $(call stamps,$(1))/$(2).out
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Synthesis
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),synth,synth,,\
	do-yosys-canonicalize do-yosys,\
	$(call results,$(level))/1_2_yosys.v $(call results,$(level))/1_2_yosys.sdc)))

# Floorplan: netlist into odb, die, macros, pins, scan flops, taps
FLOORPLAN_STEPS := do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell
$(foreach level,$(PARTITIONS),$(eval $(call stage,$(level),floorplan,floorplan,synth,\
	$(FLOORPLAN_STEPS),\
	$(call results,$(level))/2_3_floorplan_tapcell.odb $(call results,$(level))/2_1_floorplan.sdc,\
	flow/lib/pins.tcl)))
$(eval $(call stage,btb,floorplan,floorplan,synth,\
	$(FLOORPLAN_STEPS),\
	$(call results,btb)/2_3_floorplan_tapcell.odb $(call results,btb)/2_1_floorplan.sdc,\
	flow/lib/pins.tcl $(foreach partition,$(PARTITIONS),$(call stamps,$(partition))/views.out),\
	$(foreach partition,$(PARTITIONS),$(call stamps,$(partition))/views.out)))

# Power grid
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),power_grid,floorplan,floorplan,\
	do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc,\
	$(call results,$(level))/2_floorplan.odb $(call results,$(level))/2_floorplan.sdc,\
	$(wildcard flow/lib/grid.tcl))))

# Global placement, then repair, detailed placement and the placement ECO
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),global_place,place,power_grid,\
	do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,\
	$(call results,$(level))/3_3_place_gp.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),place,place,global_place,\
	do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,\
	$(call results,$(level))/3_place.odb $(call results,$(level))/3_place.sdc,\
	flow/lib/place_repair.tcl)))

# Clock tree, then setup and hold repair against the built tree
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),cts,cts,place,\
	do-4_1_cts do-4_cts,\
	$(call results,$(level))/4_cts.odb $(call results,$(level))/4_cts.sdc)))

# Global route with repair, then detailed route and fill
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),global_route,grt,cts,\
	do-5_1_grt,\
	$(call results,$(level))/5_1_grt.odb $(call results,$(level))/5_1_grt.sdc)))
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),route,route,global_route,\
	do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,\
	$(call results,$(level))/5_route.odb $(call results,$(level))/5_route.sdc)))

# Final database, netlist, parasitics and GDS
FINAL_FILES := 6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.sdc
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),final,final,route,\
	do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,\
	$(foreach file,$(FINAL_FILES),$(call results,$(level))/$(file)))))

# Repair on the routed database in the flow variant "eco": flavour swaps
# (flow/lib/eco.tcl), then buffers and wires for what swaps cannot mend, routed with
# every other wire held (flow/lib/eco_route.tcl), then that variant's final report
# and GDS. Its 6_final files are the level's results.
ECO_LEVELS := btb
final_results = $(BUILD)/$(1)/results/asap7/$(1)/$(if $(filter $(1),$(ECO_LEVELS)),eco,base)
define eco
$(call stamps,$(1))/eco.in: $(1)-vars $(call stamps,$(1))/final.out FORCE
	@$(STAMP) $$@ --vars $(BUILD)/$(1)/objects/asap7/$(1)/base/vars.sh --stage final \
		--work-home $(BUILD)/$(1) $(call stamps,$(1))/final.out flow/lib/eco.tcl flow/lib/eco_guards.tcl \
		flow/lib/eco_route.tcl flow/lib/eco_wires.tcl
	@for result in $(foreach file,$(FINAL_FILES),$(call final_results,$(1))/$(file)); do \
		[ -e $$$$result ] || touch $$@; done

$(call stamps,$(1))/eco.out: $(call stamps,$(1))/eco.in
	mkdir -p $(foreach kind,results logs reports objects,$(BUILD)/$(1)/$(kind)/asap7/$(1)/eco)
	$(call orfs,$(1)) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=eco
	$(call orfs,$(1)) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_route.tcl RUN_LOG_NAME_STEM=eco_route
	$(call orfs,$(1)) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
	@$(STAMP) $$@ $(foreach file,$(FINAL_FILES),$(call final_results,$(1))/$(file))
	@touch $$@

.PHONY: $(1)-eco
$(1)-eco: $(call stamps,$(1))/eco.out
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco,$(level))))

# Timing views of a routed partition for the top, one corner a session, since with
# several corners loaded the fast view gets the slow clock-to-output
VIEW_CORNERS := slow typical fast
# Budget views, which the top's flow reads in place of the timing views so that it
# repairs against the partitions' port budgets (flow/lib/budgets.tcl), slow and
# fast for each partition. The scanner's fast view keeps its outputs' own arcs:
# lowered to the line outputs' minimum, they put about 110 hold buffers on T3's
# paths (runs/28). The scanner carries the fill inputs' hold delay with its own
# margin, so its fast view keeps the top's margin off them.
BUDGET_CORNERS_btb_bank := slow fast
BUDGET_CORNERS_btb_scanner := slow fast
BUDGET_DIRECTIONS_btb_scanner_fast := in
BUDGET_HOLD_OWNED_btb_scanner_fast := fill_valid fill_addr[*] fill_data[*]
budget_sdc = $(if $(filter $(2),$(BUDGET_CORNERS_$(1))),$(CURDIR)/constraints/$(1)_func.sdc)
view_files = $(1).lef $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib) \
	$(foreach corner,$(BUDGET_CORNERS_$(1)),$(1)_budget_$(corner).lib)
define views
$(call stamps,$(1))/views.in: $(call stamps,$(1))/final.out FORCE
	@$(STAMP) $$@ $$< flow/lib/views.tcl flow/lib/budgets.tcl $(call budget_sdc,$(1),fast) Makefile flow/common.mk
	@for result in $(foreach file,$(call view_files,$(1)),$(BUILD)/$(1)/views/$(file)); do [ -e $$$$result ] || touch $$@; done

$(call stamps,$(1))/views.out: $(call stamps,$(1))/views.in
	mkdir -p $(BUILD)/$(1)/views
	$(foreach corner,$(VIEW_CORNERS),$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl \
		RUN_LOG_NAME_STEM=views_$(corner) CORNERS=$(corner) BUDGET_SDC=$(call budget_sdc,$(1),$(corner)) \
		BUDGET_DIRECTIONS='$(BUDGET_DIRECTIONS_$(1)_$(corner))' BUDGET_HOLD_OWNED='$(BUDGET_HOLD_OWNED_$(1)_$(corner))' \
		TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)'
	)
	@$(STAMP) $$@ $(foreach file,$(call view_files,$(1)),$(BUILD)/$(1)/views/$(file))
	@touch $$@

.PHONY: $(1)-views
$(1)-views: $(call stamps,$(1))/views.out
endef
$(foreach partition,$(PARTITIONS),$(eval $(call views,$(partition))))

# Timing views of the top, from its repaired final database, one corner a session
# as for the partitions. They read the partitions' timing views of each corner, not
# the budget views that the top's flow reads.
partition_libs = $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/views/$(partition)_$(1).lib)
.PHONY: btb-views
btb-views: $(call stamps,btb)/eco.out
	mkdir -p $(BUILD)/btb/views
	$(foreach corner,$(VIEW_CORNERS),$(call orfs,btb) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl \
		RUN_LOG_NAME_STEM=views_$(corner) CORNERS=$(corner) \
		LEVEL_SLOW_LIBS='$(call partition_libs,slow)' LEVEL_FAST_LIBS='$(call partition_libs,fast)' \
		TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(call partition_libs,typical)' &&) true

# Hand-off views of every level in build/handoff/LEVEL: GDS, LEF, Liberty at each
# corner, netlists, SPEF, the committed SDC and a plain SDC for each mode and corner
# of the final layout, and a manifest. handoff-views only copies and writes, so it
# can be run on the layouts of another build folder (BUILD=...).
HANDOFF := $(BUILD)/handoff
HANDOFF_THREADS := 4
HANDOFF_SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
.PHONY: handoff handoff-views
handoff: partitions btb-views
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory check-clock-report CLOCK_REPORT_OUT=$(HANDOFF)/btb/clock_report.txt

handoff-views:
	rm -rf $(foreach level,$(LEVELS),$(HANDOFF)/$(level)) $(HANDOFF)/logs $(HANDOFF)/MANIFEST.txt
	mkdir -p $(HANDOFF)/logs

	$(foreach level,$(LEVELS),mkdir -p $(HANDOFF)/$(level) && \
		cp $(call final_results,$(level))/6_final.gds $(HANDOFF)/$(level)/$(level).gds && \
		cp $(BUILD)/$(level)/views/$(level).lef \
			$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(level)/views/$(level)_$(corner).lib) \
			constraints/$(level)_func.sdc constraints/$(level)_shift.sdc $(HANDOFF)/$(level)/ &&) true

	$(foreach level,$(LEVELS),HANDOFF_ODB=$(call final_results,$(level))/6_final.odb HANDOFF_LEVEL=$(level) \
		HANDOFF_DIR=$(HANDOFF)/$(level) HANDOFF_CORNERS="$(VIEW_CORNERS)" \
		RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
		openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS) $(CURDIR)/flow/lib/handoff.tcl \
		> $(HANDOFF)/logs/$(level).log 2>&1 || { tail -20 $(HANDOFF)/logs/$(level).log; exit 1; };)

	$(MAKE) --no-print-directory -j$(HANDOFF_THREADS) BUILD=$(BUILD) HANDOFF=$(HANDOFF) $(handoff_sdc_files)
	$(MAKE) --no-print-directory check-handoff-sdc BUILD=$(BUILD) HANDOFF_CHECKED=$(HANDOFF)

	klayout -b -r $(CURDIR)/flow/lib/handoff_gds.py -rd handoff=$(HANDOFF) -rd top=btb \
		-rd partitions="$(PARTITIONS)" -rd macros=fakeram_256x128 > $(HANDOFF)/logs/gds.txt 2> $(HANDOFF)/logs/gds.log || \
		{ cat $(HANDOFF)/logs/gds.log; exit 1; }

	HANDOFF_DIR=$(HANDOFF) HANDOFF_LEVELS="$(LEVELS)" HANDOFF_CORNERS="$(VIEW_CORNERS)" HANDOFF_MODES="$(HANDOFF_MODES)" \
		HANDOFF_BUILD=$(BUILD) \
		HANDOFF_SOURCES="$(foreach level,$(LEVELS),$(level) $(call final_results,$(level)))" \
		HANDOFF_GDS_REPORT=$(HANDOFF)/logs/gds.txt HANDOFF_SRAM_LIB=$(HANDOFF_SRAM_LIB) \
		RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
		tclsh flow/lib/handoff_manifest.tcl
	ls -l $(HANDOFF)/*

# Plain constraints
# One session for each level, mode and corner writes LEVEL_MODE_CORNER.plain.sdc
# from the committed constraints as sign-off reads them on the final layout, with
# the extraction that handoff.tcl wrote. The sessions run side by side on one thread
# each. Liberty is read as for the views and sign-off: the platform's cells, the SRAM,
# and at the top the partitions' views from this build.
HANDOFF_MODES := func shift
HANDOFF_KIT_slow := WC
HANDOFF_KIT_typical := TC
HANDOFF_KIT_fast := BC
handoff_liberty = $(filter %.lib %.lib.gz,$(shell MAKEFLAGS= $(call orfs,$(1)) print-$(HANDOFF_KIT_$(2))_NLDM_LIB_FILES)) \
	$(if $(filter btb,$(1)),$(call partition_libs,$(2))) $(if $(filter-out btb_scanner,$(1)),$(HANDOFF_SRAM_LIB))
handoff_sdc_files = $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).plain.sdc)))
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).plain.sdc:
	HANDOFF_ODB=$(call final_results,$(1))/6_final.odb HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
		HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_LIBERTY="$$(call handoff_liberty,$(1),$(3))" \
		HANDOFF_FIGURES=$(HANDOFF)/logs/$(1)_$(2)_$(3).figures \
		openroad -exit -no_init -no_splash -threads 1 $(CURDIR)/flow/lib/handoff_sdc.tcl \
		> $(HANDOFF)/logs/$(1)_$(2)_$(3).log 2>&1 || { tail -20 $(HANDOFF)/logs/$(1)_$(2)_$(3).log; exit 1; }
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# Timing of the final partition at each corner, with its own extracted parasitics
define timing
.PHONY: $(1)-timing
$(1)-timing: $(call stamps,$(1))/final.out
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/timing.tcl RUN_LOG_NAME_STEM=timing_final
endef
$(foreach partition,$(PARTITIONS),$(eval $(call timing,$(partition))))

# Reports of the placed design: worst paths, area, Vt mix and a picture
define report
.PHONY: $(1)-report
$(1)-report: $(call stamps,$(1))/place.out
	QT_QPA_PLATFORM=offscreen $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/report.tcl RUN_LOG_NAME_STEM=report_place \
		REPORT_STAGE=3_place
endef
$(foreach level,$(LEVELS),$(eval $(call report,$(level))))

# Every level
.PHONY: synth floorplan place report partitions
synth: $(foreach level,$(LEVELS),$(level)-synth)
floorplan: $(foreach level,$(LEVELS),$(level)-power_grid)
place: $(foreach level,$(LEVELS),$(level)-place)
partitions: $(foreach partition,$(PARTITIONS),$(partition)-views)
report: $(foreach level,$(LEVELS),$(level)-report)

# CI: the bank through global placement, held to its constraints, macros and supplies
.PHONY: ci-flow
ci-flow: btb_bank-global_place
	$(call orfs,btb_bank) run RUN_SCRIPT=$(CURDIR)/flow/lib/checks.tcl RUN_LOG_NAME_STEM=checks \
		CHECK_STAGE=3_3_place_gp

# The 8-lane scanner, an accepted size, in a build of its own. The bench reads the
# define too, and adapts its latency and rate to it.
LANES8 := $(BUILD)/bench_lanes8
LANES8_RUNS := "+test=workload" "+test=collide" "+test=pages" "+test=random +seed=3"
.PHONY: bench-lanes8
bench-lanes8:
	verilator --binary --timing -j 4 -Wno-fatal --top-module btb_tb -Mdir $(LANES8) \
		+define+BTB_SCANNER_LANES=8 --timescale 1ns/1ps model/fakeram_256x128.v \
		$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
		$(sort $(wildcard rtl/*.v)) model/btb_model.sv tb/btb_tb_if.sv tb/btb_bench.sv tb/btb_tb.sv \
		> $(LANES8).build.log 2>&1 || { tail -20 $(LANES8).build.log; exit 1; }
	@for run in $(LANES8_RUNS); do \
		$(LANES8)/Vbtb_tb $$run +period_ns=1.176 > $(LANES8).run.log 2>&1; \
		if grep -q "BENCH FAIL" $(LANES8).run.log || ! grep -qx "BENCH PASS" $(LANES8).run.log; then \
			tail -5 $(LANES8).run.log; echo "8 lanes: $$run FAILED"; exit 1; fi; \
		grep FIGURE $(LANES8).run.log || true; echo "8 lanes: $$run passed"; \
	done

# Landing checks: the bench, coverage and mutants on RTL, the early sign-off run of
# every level, the bank through global placement, and the project's own checks.
.PHONY: ci
ci:
	signoff run signoff/btb.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci.function -j $(NUM_CORES)
	$(MAKE) ci-flow btb_scanner-synth btb-synth
	signoff run signoff/btb_bank.toml --early $(call results,btb_bank)/3_3_place_gp.odb --out $(BUILD)/signoff/ci.early.btb_bank
	signoff run signoff/btb_scanner.toml --early $(call results,btb_scanner)/1_2_yosys.v --out $(BUILD)/signoff/ci.early.btb_scanner
	signoff run signoff/btb.toml --early $(call results,btb)/1_2_yosys.v --out $(BUILD)/signoff/ci.early.btb
	$(MAKE) check-ci bench-lanes8

include checks/checks.mk

# Sign-off from a clean checkout: every level to GDS, the sign-off command on each,
# then the project's own checks on the final layouts. It runs outside CI. Every step
# runs even when one before it fails, and the target fails if any did.
SIGNOFF_LEVELS := btb_bank btb_scanner btb
.PHONY: signoff
signoff: partitions btb-eco
	@status=0; \
	$(foreach level,$(SIGNOFF_LEVELS),signoff run signoff/$(level).toml -j $(NUM_CORES) --out $(BUILD)/signoff/$(level) || status=1;) \
	$(foreach level,$(SIGNOFF_LEVELS),$(MAKE) check-floorplan LEVEL=$(level) || status=1;) \
	for check in check-targets check-flat-timing check-clock-report check-bank-budgets check-scan-shift check-channel-cuts; do \
		$(MAKE) $$check || status=1; \
	done; \
	$(MAKE) check-four-state FOUR_STATE=final || status=1; \
	exit $$status


.PHONY: clean
clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)/results $(BUILD)/$(level)/objects \
		$(BUILD)/$(level)/logs $(BUILD)/$(level)/reports $(BUILD)/$(level)/stamps $(BUILD)/$(level)/views)
