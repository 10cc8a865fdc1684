# Power breakdown of a sign-off power run, and the failing cases of its script
# The report reads a finished run and starts no layout stage or sign-off.

BUILD ?= build/dsfec
FINAL_DIR ?= $(BUILD)/hold_repair
VIEWS_DIR ?= $(BUILD)-views
PYTHON ?= python3

# A run of the sign-off's power check alone, the netlist that it read, and
# the sign-off configuration that holds the macros' IR allowance
POWER_RUN ?= build/signoff/power
POWER_NETLIST ?= $(FINAL_DIR)/final.def
POWER_CONFIG ?= signoff/dsfec.toml
POWER_REPORT ?= $(VIEWS_DIR)/dsfec_power.rst
# The run that the report's total is checked against, such as the full sign-off
POWER_FULL_RUN ?= build/signoff/dsfec

# Pin directions and cell state only, so any one corner serves. SLVT is
# read even where synthesis leaves it out, because the repair steps may swap
# cells to it, and a connected cell without Liberty stops the split.
POWER_LIBERTY ?= $(foreach flavour,RVT LVT SLVT,\
    $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(flavour)_TT_nldm_2*.lib*))

# Release 1.5's report, whose logic the report sets beside this run's,
# scaled by the core clock frequency of design.json over release 1.5's.
# POWER_REFERENCE= leaves the comparison out.
POWER_REFERENCE ?= runs/r14_dsfec_power.rst
POWER_REFERENCE_LABEL ?= release 1.5
POWER_REFERENCE_PERIOD_NS ?= 1.16909
POWER_CLOCK_RATIO ?= $(shell $(PYTHON) -c 'import json, sys; \
    periods = {clock["port"]: clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"]}; \
    print("%.6f" % (float(sys.argv[2]) / periods["clk_core"]))' $(DESIGN_JSON) $(POWER_REFERENCE_PERIOD_NS))
power_reference = $(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE) --reference-clock-ratio $(POWER_CLOCK_RATIO) \
    --reference-label "$(POWER_REFERENCE_LABEL)")

# $(call power_split,INSTANCES,FIGURES,ACTIVITY,NETLIST,CONFIG,REPORT)
power_split = $(PYTHON) scripts/power_breakdown.py split --instances $1 --figures $2 --activity $3 --netlist $4 \
    --liberty $(POWER_LIBERTY) --macro-liberty $(call sram_view,liberty) --config $5 --out $6

POWER_RUN_TABLE = $(POWER_RUN)/power/instances.tsv
POWER_RUN_ACTIVITY = $(POWER_RUN)/activity/activity.tcl

.PHONY: power-report power-agree power-cases

power-report: $(MEMORIES)
	@test -d $(POWER_RUN) || { echo "power-report: no sign-off run in $(POWER_RUN)"; exit 1; }
	@test -s $(POWER_NETLIST) || { echo "power-report: no $(POWER_NETLIST), which make final builds"; exit 1; }
	@test -z "$(POWER_REFERENCE)" -o -n "$(POWER_CLOCK_RATIO)" \
	    || { echo "power-report: no clk_core period in $(DESIGN_JSON) to scale $(POWER_REFERENCE) by"; exit 1; }
	@mkdir -p $(dir $(POWER_REPORT))
	$(call power_split,$(POWER_RUN_TABLE),$(POWER_RUN)/report.json,$(POWER_RUN_ACTIVITY),$(POWER_NETLIST),$(POWER_CONFIG),\
	    $(POWER_REPORT)) $(power_reference)

# The sign-off empties its folder on every run, so the report is built from a
# power run of its own and its total is held to the full run afterwards.
power-agree:
	$(PYTHON) scripts/power_breakdown.py agree --report $(POWER_REPORT) --figures $(POWER_FULL_RUN)/report.json

# Cases: a table that matches its figures passes, and each broken input must
# fail with its own message. A case folder holds only the files that differ
# from matching/.
POWER_CASES := tests/cases/power_breakdown
POWER_CASE_DIR ?= build/checks/power_breakdown

power_case_file = $(firstword $(wildcard $(POWER_CASES)/$1/$2) $(POWER_CASES)/matching/$2)

# $(call power_case,CASE[,MORE_OPTIONS])
power_case = $(call power_split,$(call power_case_file,$1,instances.tsv),$(call power_case_file,$1,report.json),\
    $(POWER_CASES)/activity.tcl,$(firstword $(wildcard $(POWER_CASES)/$1/block.def) $(POWER_CASES)/block.def),\
    signoff/dsfec.limits.toml,$(POWER_CASE_DIR)/$1.rst) $2 > $(POWER_CASE_DIR)/$1.log 2>&1

# $(call power_case_against,CASE,REFERENCE,RATIO)
power_case_against = $(call power_case,$1,--reference $2 --reference-clock-ratio $3 --reference-label "release 1.5")

# $(call power_case_fails,CASE,EXPECTED_LINE[,MORE_OPTIONS])
define power_case_fails
	@$(call power_case,$1,$3); status=$$?; cat $(POWER_CASE_DIR)/$1.log; \
	    if [ $$status -ne 1 ]; then echo "power-cases: FAIL, case $1 ended with status $$status"; exit 1; fi; \
	    grep -qE '$2' $(POWER_CASE_DIR)/$1.log || { echo "power-cases: FAIL, case $1 did not fail as expected"; exit 1; }
	@echo "power-cases: case $1 fails as it must"
endef

power-cases: $(MEMORIES)
	@rm -rf $(POWER_CASE_DIR) && mkdir -p $(POWER_CASE_DIR)
	@$(call power_case,matching) \
	    || { cat $(POWER_CASE_DIR)/matching.log; echo "power-cases: FAIL, the matching case failed"; exit 1; }
	@cat $(POWER_CASE_DIR)/matching.log
	@for line in '^Solver +3 +1 ' '^Delay line and read mux +4 +1 ' '^Output stage +2 +1 ' '^Clock tree +5 +0 ' \
	    '^Port buffers +2 +0 ' '^Spare cells +2 +0 ' '^Fill and tap cells +1 +0 '; do \
	    grep -qE "$$line" $(POWER_CASE_DIR)/matching.rst || { echo "power-cases: FAIL, no unit line $$line"; exit 1; }; done
	@for line in '^Solver +3 +3 +0 +0 +0\.0 +0\.0$$' '^Clock tree +5 +0 +5 +0 +100\.0 +0\.0$$' '^Total +17 +12 +5 +0 +29\.4 +0\.0$$'; do \
	    grep -qE "$$line" $(POWER_CASE_DIR)/matching.rst || { echo "power-cases: FAIL, no flavour line $$line"; exit 1; }; done
	@echo "power-cases: the matching case passes with its cells in their units and flavours"
	@$(call power_case_against,against_release,runs/r14_dsfec_power.rst,1.181818) \
	    || { cat $(POWER_CASE_DIR)/against_release.log; echo "power-cases: FAIL, the case against release 1.5 failed"; exit 1; }
	@cat $(POWER_CASE_DIR)/against_release.log
	@for line in '^Against release 1\.5$$' '^Solver +18303 +2\.032 +2\.401 +3 ' '^Logic +240100 +10\.680 +12\.622 +19 ' \
	    '^Registers +3\.747 +4\.428 ' "^Release 1\.5's report gives no cell counts by threshold flavour"; do \
	    grep -qE "$$line" $(POWER_CASE_DIR)/against_release.rst || { echo "power-cases: FAIL, no line $$line"; exit 1; }; done
	@echo "power-cases: the case against release 1.5 passes with its logic scaled by unit and group"
	@$(call power_case_against,against_itself,$(POWER_CASE_DIR)/matching.rst,1) \
	    || { cat $(POWER_CASE_DIR)/against_itself.log; echo "power-cases: FAIL, the case against itself failed"; exit 1; }
	@cat $(POWER_CASE_DIR)/against_itself.log
	@for line in '^Logic +19 +0\.049 +0\.049 +19 +0\.049 +[-+]0\.000 +[-+]0\.0$$' '^Clock tree +5 +0 +5 +0$$' '^Total +5 +0 +5 +0$$'; do \
	    grep -qE "$$line" $(POWER_CASE_DIR)/against_itself.rst || { echo "power-cases: FAIL, no line $$line"; exit 1; }; done
	@echo "power-cases: the case against itself passes with its logic unchanged and its flavours beside"
	@$(call power_case,slvt_swap) || { cat $(POWER_CASE_DIR)/slvt_swap.log; echo "power-cases: FAIL, the SLVT case failed"; exit 1; }
	@cat $(POWER_CASE_DIR)/slvt_swap.log
	@for line in '^Solver +3 +2 +0 +1 +0\.0 +33\.3$$' '^Total +17 +11 +5 +1 +29\.4 +5\.9$$'; do \
	    grep -qE "$$line" $(POWER_CASE_DIR)/slvt_swap.rst || { echo "power-cases: FAIL, no flavour line $$line"; exit 1; }; done
	@echo "power-cases: the SLVT case passes with its cell in the solver"
	$(call power_case_fails,differing,^power breakdown: power_mw is [0-9.]+ mW in the split and .*$(comma) \+0\.010000 mW apart$$)
	$(call power_case_fails,missing_column,missing columns: leakage_w$$)
	$(call power_case_fails,unparsed_line,instances\.tsv:18: 5 fields where the header has 6)
	$(call power_case_fails,missing_figure,figure clock_power_mw is missing)
	$(call power_case_fails,reference_no_units,reference_no_units/reference\.rst: no .By unit. table$$,\
	    --reference $(POWER_CASES)/reference_no_units/reference.rst --reference-clock-ratio 1.181818)
	$(call power_case_fails,reference_unknown_unit,reference\.rst:69: unknown row .Decoder. in .By unit.$$,\
	    --reference $(POWER_CASES)/reference_unknown_unit/reference.rst --reference-clock-ratio 1.181818)
	$(call power_case_fails,reference_unparsed_row,reference\.rst:68: unparsed row in .By unit.: .Syndromes ,\
	    --reference $(POWER_CASES)/reference_unparsed_row/reference.rst --reference-clock-ratio 1.181818)
	@$(PYTHON) scripts/power_breakdown.py agree --report $(POWER_CASE_DIR)/matching.rst \
	    --figures $(POWER_CASES)/matching/report.json || { echo "power-cases: FAIL, the report disagrees with its own run"; exit 1; }
	@$(PYTHON) scripts/power_breakdown.py agree --report $(POWER_CASE_DIR)/matching.rst \
	    --figures $(POWER_CASES)/later_run/report.json > $(POWER_CASE_DIR)/later_run.log 2>&1; status=$$?; \
	    cat $(POWER_CASE_DIR)/later_run.log; \
	    if [ $$status -ne 1 ]; then echo "power-cases: FAIL, case later_run ended with status $$status"; exit 1; fi; \
	    grep -qE 'are -0\.010000 mW apart$$' $(POWER_CASE_DIR)/later_run.log \
	        || { echo "power-cases: FAIL, case later_run did not fail as expected"; exit 1; }
	@echo "power-cases: case later_run fails as it must"
