# The project's own checks, for what signoff does not judge. Included by the root
# Makefile and run from the project's root.

CHECKS_DIR := $(CURDIR)/checks
CHECKS_BUILD ?= $(BUILD)/checks
CHECKS_THREADS ?= 4
CHECKS_FLOW_HOME := $(or $(FLOW_HOME),/opt/orfs/flow)
CHECKS_LEVELS := btb_scanner btb_bank btb
CHECKS_BANK_CONFIG := $(CURDIR)/flow/btb_bank/config.mk

check_results = $(BUILD)/$(1)/results/asap7/$(1)/base
# Final results: final_results of the root Makefile, which takes the flow variant
# eco for the levels in ECO_LEVELS (the top) and the base flow for the others.
check_openroad = FLOW_HOME=$(CHECKS_FLOW_HOME) openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS)
check_sta = FLOW_HOME=$(CHECKS_FLOW_HOME) sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit
check_make := $(MAKE) --no-print-directory -s -f $(firstword $(MAKEFILE_LIST))

# Final views: signoff's own where it has run, else the flow's. ASAP7 has one RC
# set, so the flow's single SPEF serves both corners.
check_final_netlist = $(firstword $(wildcard $(BUILD)/signoff/$(1)/layout/final.v) \
	$(call final_results,$(1))/6_final.v)
check_spef = $(firstword $(wildcard $(foreach name,$(2),$(BUILD)/signoff/$(1)/parasitics/$(name).spef)) \
	$(call final_results,$(1))/6_final.spef)

.PHONY: check-floorplan check-targets check-four-state check-flat-timing check-clock-report \
	check-scan-shift check-selftest check-selftest-flat check-ci

# Cell models
# The platform ships Verilog models of its RVT cells only. The LVT and SLVT cells
# have the same functions, so their models are the RVT ones renamed, without the
# shared primitives, which are defined once.
CHECKS_MODEL_DIR := $(CHECKS_FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_RVT_MODELS := $(sort $(wildcard $(CHECKS_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)) $(CHECKS_MODEL_DIR)/empty.v
CHECKS_CELL_MODELS := $(CHECKS_RVT_MODELS) $(CHECKS_BUILD)/cells/asap7_L.v $(CHECKS_BUILD)/cells/asap7_SL.v

$(CHECKS_BUILD)/cells/asap7_%.v: $(CHECKS_RVT_MODELS)
	@mkdir -p $(@D)
	for model in $(CHECKS_RVT_MODELS); do \
		sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e '/^primitive/,/^endprimitive/d' $$model; \
	done > $@

# Floorplan of one placed level
# STAGE picks the database (3_place, or 3_3_place_gp where the flow stops at global
# placement, as in CI). CHAINS=optional lets a database from before stitching pass
# without chains.
STAGE ?= 3_place
CHAINS ?= required
check-floorplan:
	@case "$(LEVEL)" in btb_scanner|btb_bank|btb) ;; \
		*) echo "FLOORPLAN FAIL: give LEVEL=btb_scanner, btb_bank or btb"; exit 1;; esac
	CHECK_LEVEL=$(LEVEL) \
	CHECK_ODB=$(or $(ODB),$(call check_results,$(LEVEL))/$(STAGE).odb) \
	CHECK_CONFIG=$(abspath $(or $(CONFIG),flow/$(LEVEL)/config.mk)) \
	CHECK_LIMITS=$(CURDIR)/signoff/$(LEVEL).limits.toml \
	CHECK_PARTITION_ODBS="$(foreach partition,btb_scanner btb_bank,$(partition) $(call check_results,$(partition))/$(STAGE).odb)" \
	CHECK_CHAINS=$(CHAINS) \
	$(check_openroad) $(CHECKS_DIR)/floorplan.tcl

# Targets of the whole design
# Utilization and channels as placed, SLVT share and hold cells on the final
# layouts. An empty TARGETS_CHANNEL_DB leaves the channels out.
TARGETS_PLACED ?= 3_place
TARGETS_FINAL ?= 6_final
TARGETS_PLACED_DBS ?= $(foreach level,btb_scanner btb_bank,$(level) $(call check_results,$(level))/$(TARGETS_PLACED).odb)
TARGETS_CHANNEL_DB ?= $(call check_results,btb)/$(TARGETS_PLACED).odb
TARGETS_FINAL_DBS ?= $(foreach level,$(CHECKS_LEVELS),$(level) $(call final_results,$(level))/$(TARGETS_FINAL).odb)
check-targets:
	CHECK_PLACED="$(TARGETS_PLACED_DBS)" $(if $(TARGETS_CHANNEL_DB),CHECK_CHANNELS=$(TARGETS_CHANNEL_DB)) \
	CHECK_FINAL="$(TARGETS_FINAL_DBS)" \
	$(check_openroad) $(CHECKS_DIR)/targets.tcl

# Four-state simulation after reset
# FOUR_STATE=rtl simulates rtl/ (FOUR_STATE_RTL), FOUR_STATE=final the final
# netlists of the three levels (FOUR_STATE_NETLISTS) with the platform's cell
# models.
FOUR_STATE ?= rtl
FOUR_STATE_RTL ?= rtl
four_state_sources_rtl = $(sort $(wildcard $(FOUR_STATE_RTL)/*.v)) \
	$(CHECKS_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
FOUR_STATE_NETLISTS ?= $(foreach level,$(CHECKS_LEVELS),$(call check_final_netlist,$(level)))
four_state_sources_final = $(FOUR_STATE_NETLISTS) $(CHECKS_CELL_MODELS)
check-four-state: $(if $(filter final,$(FOUR_STATE)),$(CHECKS_CELL_MODELS))
	@mkdir -p $(CHECKS_BUILD)/four_state
	@for file in $(four_state_sources_$(FOUR_STATE)); do \
		[ -e $$file ] || { echo "FOUR-STATE FAIL: cannot run, $$file does not exist"; exit 1; }; \
	done
	@iverilog -g2012 -o $(CHECKS_BUILD)/four_state/$(FOUR_STATE).vvp -s four_state_tb \
		$(CHECKS_DIR)/four_state_tb.v $(four_state_sources_$(FOUR_STATE)) model/fakeram_256x128.v \
		> $(CHECKS_BUILD)/four_state/compile.log 2>&1 || \
		{ grep -v 'sorry: ifnone' $(CHECKS_BUILD)/four_state/compile.log; \
		  echo "FOUR-STATE FAIL: cannot run, the $(FOUR_STATE) sources do not compile"; exit 1; }
	vvp -n $(CHECKS_BUILD)/four_state/$(FOUR_STATE).vvp

# Flat timing and the flat clock report, one sta session for each mode and corner
FLAT_NETLISTS ?= $(foreach level,$(CHECKS_LEVELS),$(level) $(call check_final_netlist,$(level)))
FLAT_SPEFS_slow ?= $(foreach level,$(CHECKS_LEVELS),$(level) $(call check_spef,$(level),SS WC))
FLAT_SPEFS_fast ?= $(foreach level,$(CHECKS_LEVELS),$(level) $(call check_spef,$(level),FF BC))
FLAT_SDC_func ?= $(CURDIR)/constraints/btb_func.sdc
FLAT_SDC_shift ?= $(CURDIR)/constraints/btb_shift.sdc
flat_session = CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(FLAT_SDC_$(1)) \
	CHECK_NETLISTS="$(FLAT_NETLISTS)" CHECK_SPEFS="$(FLAT_SPEFS_$(2))" \
	CHECK_CONFIG=$(CHECKS_BANK_CONFIG) CHECK_REPORT=$(4) $(check_sta) $(CHECKS_DIR)/$(3).tcl

FLAT_SESSIONS ?= func-slow func-fast shift-slow shift-fast
CLOCK_CORNERS ?= slow fast
flat_mode = $(word 1,$(subst -, ,$(1)))
flat_corner = $(word 2,$(subst -, ,$(1)))

check-flat-timing:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	$(foreach session,$(FLAT_SESSIONS),$(call flat_session,$(call flat_mode,$(session)),$(call flat_corner,$(session)),flat_timing,$(CHECKS_BUILD)/flat_timing_$(subst -,_,$(session)).rpt) || status=1;) \
	exit $$status

# The report goes to CLOCK_REPORT_OUT as well when it is given, for the hand-off
# (make check-clock-report CLOCK_REPORT_OUT=build/handoff/btb/clock_report.txt). It
# is copied whenever every session wrote its part, also when a limit is missed, so
# that the figures travel with the layout.
CLOCK_MODES ?= func shift
CLOCK_REPORT_OUT ?=
clock_parts = $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(CHECKS_BUILD)/clock_report_$(mode)_$(corner).txt))
check-clock-report:
	@mkdir -p $(CHECKS_BUILD)
	@rm -f $(CHECKS_BUILD)/clock_report.txt $(clock_parts)
	@status=0; \
	$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(call flat_session,$(mode),$(corner),clock_report,$(CHECKS_BUILD)/clock_report_$(mode)_$(corner).txt) || status=1;)) \
	cat $(clock_parts) > $(CHECKS_BUILD)/clock_report.txt 2>/dev/null || \
		{ echo "CLOCK-REPORT FAIL: a part of the report was not written"; exit 1; }; \
	if [ -n "$(CLOCK_REPORT_OUT)" ]; then \
		mkdir -p $(dir $(CLOCK_REPORT_OUT)) && cp $(CHECKS_BUILD)/clock_report.txt $(CLOCK_REPORT_OUT) || status=1; \
	fi; \
	exit $$status

# Port budgets of the partitions held against the flat timing of their placements
# (the bank's four and the scanner's one), setup at the slow corner and hold at the
# fast one, in both modes
BANK_BUDGET_SESSIONS ?= func-slow func-fast shift-slow shift-fast
SCANNER_BUDGET_SESSIONS ?= func-slow func-fast shift-slow shift-fast
budget_sessions_btb_bank = $(BANK_BUDGET_SESSIONS)
budget_sessions_btb_scanner = $(SCANNER_BUDGET_SESSIONS)
BUDGET_PARTITIONS_CHECKED ?= btb_bank btb_scanner
BANK_BUDGET_SDC_func ?= $(CURDIR)/constraints/btb_bank_func.sdc
BANK_BUDGET_SDC_shift ?= $(CURDIR)/constraints/btb_bank_shift.sdc
SCANNER_BUDGET_SDC_func ?= $(CURDIR)/constraints/btb_scanner_func.sdc
SCANNER_BUDGET_SDC_shift ?= $(CURDIR)/constraints/btb_scanner_shift.sdc
budget_sdc_btb_bank = $(BANK_BUDGET_SDC_$(1))
budget_sdc_btb_scanner = $(SCANNER_BUDGET_SDC_$(1))
budget_part = $(CHECKS_BUILD)/$(subst btb_,,$(1))_budgets_$(subst -,_,$(2)).txt
bank_budget_parts = $(foreach partition,$(BUDGET_PARTITIONS_CHECKED),\
	$(foreach session,$(budget_sessions_$(partition)),$(call budget_part,$(partition),$(session))))
.PHONY: check-bank-budgets
check-bank-budgets:
	@mkdir -p $(CHECKS_BUILD)
	@rm -f $(CHECKS_BUILD)/bank_budgets.txt $(bank_budget_parts)
	@status=0; \
	$(foreach partition,$(BUDGET_PARTITIONS_CHECKED),$(foreach session,$(budget_sessions_$(partition)),\
		CHECK_PARTITION=$(partition) CHECK_BUDGETS=$(call budget_sdc_$(partition),$(call flat_mode,$(session))) \
		$(call flat_session,$(call flat_mode,$(session)),$(call flat_corner,$(session)),bank_budgets,$(call budget_part,$(partition),$(session))) || status=1;)) \
	cat $(bank_budget_parts) > $(CHECKS_BUILD)/bank_budgets.txt 2>/dev/null || status=1; \
	exit $$status

# Scan shift through every chain of a level's final netlist (the top by default)
SCAN_LEVEL ?= btb
SCAN_NETLISTS ?= $(foreach level,$(if $(filter btb,$(SCAN_LEVEL)),$(CHECKS_LEVELS),$(SCAN_LEVEL)), \
	$(call check_final_netlist,$(level)))
SCAN_BUILD ?= $(CHECKS_BUILD)/scan_$(SCAN_LEVEL)
check-scan-shift: $(CHECKS_CELL_MODELS)
	@mkdir -p $(SCAN_BUILD)
	CHECK_LEVEL=$(SCAN_LEVEL) CHECK_NETLISTS="$(SCAN_NETLISTS)" CHECK_CONFIG=$(CHECKS_BANK_CONFIG) \
	CHECK_OUTPUT=$(SCAN_BUILD)/scan_design.vh $(check_sta) $(CHECKS_DIR)/scan_chains.tcl
	@iverilog -g2012 -I $(SCAN_BUILD) -o $(SCAN_BUILD)/shift.vvp -s scan_shift_tb \
		$(CHECKS_DIR)/scan_shift_tb.v $(SCAN_NETLISTS) model/fakeram_256x128.v $(CHECKS_CELL_MODELS) \
		> $(SCAN_BUILD)/compile.log 2>&1 || \
		{ grep -v 'sorry: ifnone' $(SCAN_BUILD)/compile.log; \
		  echo "SCAN-SHIFT FAIL: cannot run, the netlists do not compile"; exit 1; }
	vvp -n $(SCAN_BUILD)/shift.vvp

# Nets across the channel cuts of the top's global route
# The flow writes congestion.rpt only when the route has overflow.
CHANNEL_GUIDE ?= $(call check_results,btb)/route.guide
CHANNEL_LOG ?= $(BUILD)/btb/logs/asap7/btb/base/5_1_grt.log
CHANNEL_CONGESTION ?= $(BUILD)/btb/reports/asap7/btb/base/congestion.rpt
# The channels' extents come from the placed top, unless CHANNEL_EXTENTS names a file.
CHANNEL_ODB ?= $(call check_results,btb)/3_place.odb
CHANNEL_EXTENTS ?=
.PHONY: check-channel-cuts
check-channel-cuts:
	@mkdir -p $(CHECKS_BUILD)
	@if [ -z "$(CHANNEL_EXTENTS)" ]; then \
		rm -f $(CHECKS_BUILD)/channel_extents.txt; \
		CHECK_ODB=$(CHANNEL_ODB) CHECK_OUTPUT=$(CHECKS_BUILD)/channel_extents.txt \
		$(check_openroad) $(CHECKS_DIR)/channel_extents.tcl > $(CHECKS_BUILD)/channel_extents.log 2>&1 || \
		{ tail -n 3 $(CHECKS_BUILD)/channel_extents.log; \
		  echo "CHANNEL FAIL: cannot run, no channel extents from $(CHANNEL_ODB)"; exit 1; }; \
	fi
	@python3 $(CHECKS_DIR)/channel_cuts.py --channels $(or $(CHANNEL_EXTENTS),$(CHECKS_BUILD)/channel_extents.txt) \
		--guide $(CHANNEL_GUIDE) --log $(CHANNEL_LOG) \
		--congestion $(CHANNEL_CONGESTION) > $(CHECKS_BUILD)/channel_cuts.txt; \
	status=$$?; cat $(CHECKS_BUILD)/channel_cuts.txt; exit $$status

# Plain constraints of a hand-off, each read back on its level's hand-off netlist and
# SPEF with no sign-off helper, and timed against the figures that handoff-views took
# from the committed constraints as sign-off reads them (handoff-views runs it too).
# The sessions run side by side on one thread each.
HANDOFF_CHECKED ?= $(BUILD)/handoff
HANDOFF_SDC_LEVELS ?= $(CHECKS_LEVELS)
HANDOFF_SDC_MODES ?= func shift
HANDOFF_SDC_CORNERS ?= slow typical fast
handoff_sdc_checks = $(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),\
	$(foreach corner,$(HANDOFF_SDC_CORNERS),check-handoff-sdc/$(level)/$(level)_$(mode)_$(corner))))
.PHONY: check-handoff-sdc
check-handoff-sdc:
	@mkdir -p $(HANDOFF_CHECKED)/logs/check
	@$(check_make) -k -O -j$(CHECKS_THREADS) $(handoff_sdc_checks)

check-handoff-sdc/%:
	@level=$(patsubst %/,%,$(dir $*)); corner=$(lastword $(subst _, ,$*)); \
	log=$(HANDOFF_CHECKED)/logs/check/$(notdir $*).log; \
	CHECK_LEVEL=$$level CHECK_SDC=$(HANDOFF_CHECKED)/$*.plain.sdc \
	CHECK_FIGURES=$(HANDOFF_CHECKED)/logs/$(notdir $*).figures CHECK_NETLIST=$(HANDOFF_CHECKED)/$$level/$$level.v \
	CHECK_SPEF=$(HANDOFF_CHECKED)/$$level/$${level}_$$corner.spef \
	FLOW_HOME=$(CHECKS_FLOW_HOME) sta -no_init -no_splash -threads 1 -exit $(CHECKS_DIR)/handoff_sdc.tcl > $$log 2>&1; \
	status=$$?; \
	grep -e '^HANDOFF-SDC' -e '^  ' $$log; \
	grep -q -e '^HANDOFF-SDC PASS' -e '^HANDOFF-SDC FAIL' $$log || \
		{ tail -n 5 $$log; echo "HANDOFF-SDC FAIL: cannot run, no result in $$log"; exit 1; }; \
	[ $$status = 0 ] && grep -q '^HANDOFF-SDC PASS' $$log

# Self-test: each check fails on a bad input with its own message
# The bad inputs are copies of the placed bank (STAGE) made by
# tests/cases/bank_cases.tcl, tests/cases/delay_cells.tcl and
# tests/cases/slvt_level.tcl (the last two also as levels of their own, each over
# a limit while the design's totals stay under it), a copy of the RTL
# changed by tests/cases/four_state_unreset.sed, the bank's flow settings with the
# top layer raised and a wider halo, views that do not exist, and a plain constraint
# file with the sign-off helper's source line left in
# (tests/cases/handoff_sourced.sdc).
# tests/cases/budget_view.tcl tests the budget views' writer and reader on a small
# view of its own.
SELFTEST := $(CHECKS_BUILD)/selftest
selftest_expect = $(CHECKS_DIR)/expect_failure.sh
selftest_case = CASE_SOURCE=$(call check_results,btb_bank)/$(STAGE).odb CASE_KIND=$(1) \
	$(check_openroad) $(CURDIR)/tests/cases/bank_cases.tcl > $(SELFTEST)/case_$(1).log 2>&1 || \
	{ tail -n 5 $(SELFTEST)/case_$(1).log; echo "SELFTEST FAIL: the $(1) bank case was not made"; exit 1; }

check-selftest: $(CHECKS_CELL_MODELS)
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	@CASE_OUTPUT=$(SELFTEST)/$(STAGE)_good.odb $(call selftest_case,good)
	@CASE_OUTPUT=$(SELFTEST)/$(STAGE)_faults.odb $(call selftest_case,faults)
	@CASE_NETLIST=$(SELFTEST)/bank_unstitched.v $(call selftest_case,unstitched)
	@CASE_NETLIST=$(SELFTEST)/bank_stopped_clock.v $(call selftest_case,stopped_clock)

	@$(check_make) check-floorplan LEVEL=btb_bank ODB=$(SELFTEST)/$(STAGE)_good.odb \
		> $(SELFTEST)/floorplan_good.log 2>&1 || \
		{ cat $(SELFTEST)/floorplan_good.log; echo "SELFTEST FAIL: check-floorplan fails on a good bank"; exit 1; }
	@echo "SELFTEST PASS: check-floorplan passes the bank with three good chains"
	@$(selftest_expect) check-floorplan $(SELFTEST)/floorplan.log \
		"is outside 52% +-2 points" \
		"MAX_ROUTING_LAYER is M7, the specification's top layer is M6" \
		"reach into the keep-out of" \
		"on the west edge is R0, not MY" \
		"pin lookup_valid is on the south edge" \
		"flops are not SDFH scan flops" \
		"2 chains reach a scan_out, 3 are planned" \
		"ends on the synchronizer first stage" \
		-- $(check_make) check-floorplan LEVEL=btb_bank ODB=$(SELFTEST)/$(STAGE)_faults.odb \
		CONFIG=tests/cases/floorplan_bad_config.mk

	@$(selftest_expect) check-targets $(SELFTEST)/targets.log \
		"btb_bank utilization" \
		"um wide, over 12 um" \
		"btb_bank SLVT cells are" "design SLVT cells are" \
		"btb_bank hold cells are" "design hold cells are" \
		-- $(check_make) check-targets TARGETS_PLACED_DBS="btb_bank $(SELFTEST)/$(STAGE)_faults.odb" \
		TARGETS_CHANNEL_DB=$(SELFTEST)/$(STAGE)_faults.odb TARGETS_FINAL_DBS="btb_bank $(SELFTEST)/$(STAGE)_faults.odb"
	@CASE_SOURCE=$(call check_results,btb_bank)/$(STAGE).odb CASE_OUTPUT=$(SELFTEST)/$(STAGE)_delay_cells.odb \
		$(check_openroad) tests/cases/delay_cells.tcl > $(SELFTEST)/case_delay_cells.log 2>&1 || \
		{ tail -n 5 $(SELFTEST)/case_delay_cells.log; echo "SELFTEST FAIL: the delay cells case was not made"; exit 1; }
	@$(selftest_expect) check-targets-delay-cells $(SELFTEST)/targets_delay_cells.log \
		"btb_bank hold cells are" "design hold cells are" \
		-- $(check_make) check-targets TARGETS_PLACED_DBS= TARGETS_CHANNEL_DB= \
		TARGETS_FINAL_DBS="btb_bank $(SELFTEST)/$(STAGE)_delay_cells.odb"
	@grep -q "^TARGETS FAIL: 2 findings" $(SELFTEST)/targets_delay_cells.log || \
		{ echo "SELFTEST FAIL: check-targets fails the delay cells case on more than its hold cells"; exit 1; }
	@CASE_SOURCE=$(call check_results,btb_bank)/$(STAGE).odb CASE_OUTPUT=$(SELFTEST)/$(STAGE)_slvt_level.odb \
		$(check_openroad) tests/cases/slvt_level.tcl > $(SELFTEST)/case_slvt_level.log 2>&1 || \
		{ tail -n 5 $(SELFTEST)/case_slvt_level.log; echo "SELFTEST FAIL: the SLVT level case was not made"; exit 1; }
	@$(selftest_expect) check-targets-level-shares $(SELFTEST)/targets_level_shares.log \
		"hold_level hold cells are" "slvt_level SLVT cells are" \
		-- $(check_make) check-targets TARGETS_PLACED_DBS= TARGETS_CHANNEL_DB= \
		TARGETS_FINAL_DBS="btb_bank $(call check_results,btb_bank)/$(STAGE).odb \
		hold_level $(SELFTEST)/$(STAGE)_delay_cells.odb slvt_level $(SELFTEST)/$(STAGE)_slvt_level.odb"
	@grep -q "^TARGETS FAIL: 2 findings" $(SELFTEST)/targets_level_shares.log || \
		{ echo "SELFTEST FAIL: check-targets fails the level shares case on more than its two levels"; exit 1; }

	@cp -r rtl $(SELFTEST)/rtl
	@sed -i -f tests/cases/four_state_unreset.sed $(SELFTEST)/rtl/*.v
	@[ "$$(diff -r rtl $(SELFTEST)/rtl | grep -c '^>')" = 2 ] || \
		{ echo "SELFTEST FAIL: tests/cases/four_state_unreset.sed no longer makes its two changes"; exit 1; }
	@$(selftest_expect) check-four-state $(SELFTEST)/four_state.log \
		"FOUR-STATE FAIL: core cycle" "FOUR-STATE FAIL: reg_clk cycle" \
		-- $(check_make) check-four-state FOUR_STATE_RTL=$(SELFTEST)/rtl

	@$(selftest_expect) check-scan-shift-unstitched $(SELFTEST)/scan_unstitched.log \
		"SCAN-SHIFT FAIL: chain 0: net scan_in[0] after 0 flops leads to 0 scan loads" \
		-- $(check_make) check-scan-shift SCAN_LEVEL=btb_bank \
		SCAN_NETLISTS=$(SELFTEST)/bank_unstitched.v SCAN_BUILD=$(SELFTEST)/scan_unstitched
	@$(selftest_expect) check-scan-shift $(SELFTEST)/scan_stopped_clock.log \
		"SCAN-SHIFT FAIL: chain 1 (" \
		-- $(check_make) check-scan-shift SCAN_LEVEL=btb_bank \
		SCAN_NETLISTS=$(SELFTEST)/bank_stopped_clock.v SCAN_BUILD=$(SELFTEST)/scan_stopped_clock
	@! grep -q "chain [02] (" $(SELFTEST)/scan_stopped_clock.log || \
		{ echo "SELFTEST FAIL: check-scan-shift also fails the good chains 0 and 2"; exit 1; }

	@$(selftest_expect) check-flat-timing $(SELFTEST)/flat_timing.log \
		"FLAT-TIMING FAIL: cannot run" \
		-- $(check_make) check-flat-timing \
		FLAT_NETLISTS="btb $(SELFTEST)/missing.v btb_scanner $(SELFTEST)/missing.v btb_bank $(SELFTEST)/missing.v"
	@$(selftest_expect) check-clock-report $(SELFTEST)/clock_report.log \
		"CLOCK-REPORT FAIL: cannot run" \
		-- $(check_make) check-clock-report CHECKS_BUILD=$(SELFTEST) \
		FLAT_NETLISTS="btb $(SELFTEST)/missing.v btb_scanner $(SELFTEST)/missing.v btb_bank $(SELFTEST)/missing.v"
	@$(selftest_expect) check-bank-budgets $(SELFTEST)/bank_budgets.log \
		"BANK-BUDGETS FAIL: cannot run" \
		-- $(check_make) check-bank-budgets CHECKS_BUILD=$(SELFTEST) BUDGET_PARTITIONS_CHECKED=btb_bank \
		BANK_BUDGET_SDC_func=$(SELFTEST)/missing.sdc BANK_BUDGET_SDC_shift=$(SELFTEST)/missing.sdc
	@tclsh tests/cases/budget_view.tcl $(CURDIR) $(SELFTEST)/budget_view > $(SELFTEST)/budget_view.log 2>&1; \
		status=$$?; cat $(SELFTEST)/budget_view.log; \
		[ $$status = 0 ] || { echo "SELFTEST FAIL: the budget views' writer or reader"; exit 1; }
	@python3 tests/cases/channel_cuts_crowded.py $(SELFTEST)/channel_crowded
	@$(selftest_expect) check-channel-cuts $(SELFTEST)/channel_cuts.log \
		"CHANNEL FAIL: south x = 206 um: 1320 nets cross on 1275 usable tracks" \
		"CHANNEL FAIL: south x = 206 um: global route overflow 3" \
		"CHANNEL FAIL: south channel: global route overflow 3 in the channel" \
		-- $(check_make) check-channel-cuts CHECKS_BUILD=$(SELFTEST) \
		CHANNEL_GUIDE=$(SELFTEST)/channel_crowded/route.guide CHANNEL_LOG=$(SELFTEST)/channel_crowded/5_1_grt.log \
		CHANNEL_CONGESTION=$(SELFTEST)/channel_crowded/congestion.rpt CHANNEL_EXTENTS=$(SELFTEST)/channel_crowded/channels.txt
	@[ "$$(grep -c 'nets cross on' $(SELFTEST)/channel_cuts.log)" = 1 ] || \
		{ echo "SELFTEST FAIL: check-channel-cuts also fails cuts other than south x = 206 um"; exit 1; }
	@$(selftest_expect) check-channel-cuts-missing $(SELFTEST)/channel_cuts_missing.log \
		"CHANNEL FAIL: cannot run" \
		-- $(check_make) check-channel-cuts CHECKS_BUILD=$(SELFTEST) \
		CHANNEL_GUIDE=$(SELFTEST)/missing.guide CHANNEL_LOG=$(SELFTEST)/missing.log
	@mkdir -p $(SELFTEST)/handoff/btb_bank
	@cp tests/cases/handoff_sourced.sdc $(SELFTEST)/handoff/btb_bank/btb_bank_func_slow.plain.sdc
	@$(selftest_expect) check-handoff-sdc $(SELFTEST)/handoff_sdc.log \
		"HANDOFF-SDC FAIL: btb_bank_func_slow.plain.sdc line 12 sources a file: source /opt/signoff/sdc.tcl" \
		-- $(check_make) check-handoff-sdc HANDOFF_CHECKED=$(SELFTEST)/handoff HANDOFF_SDC_LEVELS=btb_bank \
		HANDOFF_SDC_MODES=func HANDOFF_SDC_CORNERS=slow
	@echo "SELFTEST PASS: every check fails on its bad inputs"

# Bad budgets: one partition's constraints of the session's mode replaced by
# tests/cases/NAME.sdc, which must fail on the pin group at each instance given and
# on no other group. A further message can name the case's own budget, where the
# layout may miss the group's real budget as well (the scanner's fill inputs).
# $(call budget_case,NAME,partition,session,group,instances[,further messages])
budget_prefix_btb_bank := BANK
budget_prefix_btb_scanner := SCANNER
budget_check = $(if $(filter slow,$(call flat_corner,$(1))),setup,hold)
budget_case = $(selftest_expect) "check-bank-budgets $(1)" $(SELFTEST)/$(1).log \
	$(foreach instance,$(5),"BANK-BUDGETS FAIL: $(instance) $(4) $(call budget_check,$(3)) margin") $(6) \
	-- $(check_make) check-bank-budgets BUDGET_PARTITIONS_CHECKED=$(2) CHECKS_BUILD=$(SELFTEST) \
	$(budget_prefix_$(2))_BUDGET_SESSIONS=$(3) \
	$(budget_prefix_$(2))_BUDGET_SDC_$(call flat_mode,$(3))=$(CURDIR)/tests/cases/$(1).sdc && \
	{ ! grep "^BANK-BUDGETS FAIL: u_" $(SELFTEST)/$(1).log | grep -qvF " $(4) $(call budget_check,$(3)) margin" || \
	{ echo "SELFTEST FAIL: check-bank-budgets also fails pin groups other than $(4)"; exit 1; }; }

# Self-test of the flat checks on the final views, outside CI since each session
# takes minutes: constraints with a setup uncertainty longer than the period, with
# 700 ps of source latency ahead of the core clock's tree and, apart, of the
# register clock's, a bank budget of 100 ps outside for
# the lookup inputs, a minimum of 200 ps outside for the insert inputs, and a
# scanner budget of 100 ps outside for the fill inputs
check-selftest-flat:
	@mkdir -p $(SELFTEST)
	@$(selftest_expect) check-flat-timing $(SELFTEST)/flat_timing_tight.log \
		"FLAT-TIMING FAIL: setup slack" \
		-- $(check_make) check-flat-timing FLAT_SESSIONS=func-slow CHECKS_BUILD=$(SELFTEST) \
		FLAT_SDC_func=$(CURDIR)/tests/cases/flat_timing_tight.sdc
	@$(selftest_expect) check-clock-report $(SELFTEST)/clock_report_late.log \
		"CLOCK-REPORT FAIL: insertion reaches" \
		-- $(check_make) check-clock-report CLOCK_MODES=func CLOCK_CORNERS=slow CHECKS_BUILD=$(SELFTEST) \
		FLAT_SDC_func=$(CURDIR)/tests/cases/clock_report_late.sdc
	@$(selftest_expect) check-clock-report-reg-clk $(SELFTEST)/clock_report_reg_late.log \
		"CLOCK-REPORT FAIL: reg_clk insertion reaches" \
		-- $(check_make) check-clock-report CLOCK_MODES=func CLOCK_CORNERS=slow CHECKS_BUILD=$(SELFTEST) \
		FLAT_SDC_func=$(CURDIR)/tests/cases/clock_report_reg_late.sdc
	@grep -q "^CLOCK-REPORT FAIL: 1 findings" $(SELFTEST)/clock_report_reg_late.log || \
		{ echo "SELFTEST FAIL: check-clock-report fails the late reg_clk case on more than reg_clk"; exit 1; }
	@$(call budget_case,bank_budgets_tight,btb_bank,func-slow,lookup_*,u_bank0 u_bank3)
	@$(call budget_case,bank_budgets_early,btb_bank,func-fast,insert_*,u_bank0 u_bank3)
	@$(call budget_case,scanner_budgets_tight,btb_scanner,func-slow,fill_*,u_scanner,"budget 100 ps")

# CI: the bank as placed globally, the four-state run and the self-test
check-ci:
	$(check_make) check-floorplan LEVEL=btb_bank STAGE=3_3_place_gp
	$(check_make) check-four-state
	$(check_make) check-selftest STAGE=3_3_place_gp
