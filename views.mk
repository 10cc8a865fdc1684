# Hand-off views
# They are written from the routed block as it stands and start no layout
# stage, so a copy of a routed build given as BUILD is only read. make final
# builds the routed block.
VIEWS_DIR ?= $(BUILD)-views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEW_CORNERS := SS TT FF
VIEW_SPEF := $(VIEWS_DIR)/dsfec.spef
VIEW_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dsfec_$(corner).lib)
VIEW_SDC := $(VIEWS_DIR)/dsfec_func.sdc $(VIEWS_DIR)/dsfec_shift.sdc
VIEW_FILES := $(VIEWS_DIR)/dsfec.gds $(VIEWS_DIR)/dsfec.lef $(VIEWS_DIR)/dsfec.v $(VIEW_SPEF) $(VIEW_LIBERTY) \
    $(VIEW_SDC) $(VIEWS_DIR)/dsfec_pins.csv
VIEW_CHECKS := $(VIEWS_WORK)/check_lef.log $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/check_liberty_$(corner).log) \
    $(VIEWS_WORK)/check_pin_plan.log $(VIEWS_WORK)/check_abstract.log
# Liberty model against flat timing with driving cells, by port group
PORT_TABLE := $(VIEWS_DIR)/dsfec_port_groups.rst
PORT_TABLE_DETAILS := $(VIEWS_DIR)/dsfec_port_groups.tsv
ROUTED_FILES := $(FINAL_DB) $(FINAL_DIR)/final.def $(FINAL_GDS)
# Latency of every codeword of every bench run, on the RTL
LATENCY_REPORT := $(VIEWS_DIR)/dsfec_latency.rst
LATENCY_WORK := $(VIEWS_WORK)/latency
# Static IR drop of the routed block, with the activity of the sustained
# workload on the routed netlist
IR_REPORT := $(VIEWS_DIR)/dsfec_ir.rst
IR_WORK := $(VIEWS_WORK)/ir
IR_PICTURES := $(VIEWS_DIR)/dsfec_ir_VDD.png $(VIEWS_DIR)/dsfec_ir_VSS.png
# Even feeds along each pin at SS, the first of them ideal, and the top
# level's feed, whose straps cross the M9 pins at IR_FEED_PITCH and at any
# phase, taken in steps of IR_PHASE_STEP
IR_EVEN_PITCHES := 0.27 5 10 20
IR_FEED_PITCH := 20
IR_PHASE_STEP := 2
# The block's share of the specification's drop under the top level's feed
IR_BLOCK_SHARE_PCT := 2.0
# The specification's 2 mW a macro holds at one access a cycle at 855.36 MHz
# (1.16909 ns), so the macros draw more in proportion at a faster core clock
# (2.364 mW at 1010.88 MHz).
MACRO_POWER_BASE_NS := 1.16909
MACRO_POWER_MW = $(shell $(PYTHON) -c 'import json, tomllib; \
    spec = tomllib.load(open("signoff/dsfec.limits.toml", "rb"))["power"]["macro_mw"]["fakeram_32x46"]; \
    period = next(c["period_ns"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"] if c["port"] == "clk_core"); \
    print(round(spec * $(MACRO_POWER_BASE_NS) / period, 3))')
HANDOFF_REPORTS := $(LATENCY_REPORT) $(IR_REPORT) $(IR_PICTURES)
# Views that are committed under views/
# The spare list, with their spread and the trial mapping beside it (spares.mk)
SPARE_VIEWS := $(VIEWS_DIR)/dsfec_spares.csv
# The power report comes from the sign-off's power check (power.mk), which
# make signoff runs before the views.
POWER_VIEW := $(VIEWS_DIR)/dsfec_power.rst
COMMITTED_VIEWS := $(VIEWS_DIR)/dsfec.lef $(VIEW_LIBERTY) $(VIEWS_DIR)/dsfec_pins.csv $(HANDOFF_REPORTS) $(SPARE_VIEWS) \
    $(POWER_VIEW)
# Pin plan of the stage that places the pins last
PIN_PLAN ?= $(firstword $(wildcard $(PLACE_DIR)/pin_plan.txt $(GLOBAL_DIR)/pin_plan.txt $(FLOORPLAN_DIR)/pin_plan.txt))

.PHONY: port-table check-liberty-bad

views: $(VIEW_FILES) $(VIEW_CHECKS) $(PORT_TABLE) $(HANDOFF_REPORTS) $(SPARE_VIEWS) spares-distances spares-trial
	@echo "views: $(VIEWS_DIR)"

check-views: $(VIEW_CHECKS)

# Copies the views just built over the committed ones
COMMITTED_VIEWS_DIR ?= views

update-views: views
	cp $(COMMITTED_VIEWS) $(COMMITTED_VIEWS_DIR)/

$(VIEWS_DIR)/inputs.sha256: $(MEMORIES) FORCE
	@for file in $(ROUTED_FILES); do test -s $$file || { echo "views: no $$file, which make final builds"; exit 1; }; done
	$(call stamp,$@,$(ROUTED_FILES) $(CONSTRAINTS) flow/config.tcl flow/common.tcl $(wildcard flow/views*) $(LAYOUT_HOOKS) $(MEMORIES),$(TOOL_VERSIONS) klayout=$(shell klayout -v))

$(VIEWS_DIR)/dsfec.gds: $(VIEWS_DIR)/inputs.sha256
	cp $(FINAL_GDS) $@

# Parasitics, netlist and the raw abstract
$(VIEW_SPEF) $(VIEWS_DIR)/dsfec.v $(VIEWS_WORK)/extract/abstract.lef &: $(VIEWS_DIR)/inputs.sha256
	@mkdir -p $(VIEWS_WORK)/extract
	$(call lay_out,flow/views.tcl,$(VIEWS_WORK)/extract,VIEWS_DIR=$(VIEWS_DIR) FINAL_DB=$(FINAL_DB))
	@grep '^views:' $(VIEWS_WORK)/extract/stdout.txt

$(VIEWS_DIR)/dsfec.lef: $(VIEWS_WORK)/extract/abstract.lef
	klayout -zz -r flow/views_lef.py -rd abstract=$< -rd design_def=$(FINAL_DIR)/final.def \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 -rd macro_lef=$(call sram_view,lef) -rd out=$@ \
	    > $(VIEWS_WORK)/lef.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/lef.log; exit 1; }
	@grep '^views:' $(VIEWS_WORK)/lef.log

# Constraints of each mode, with the port budgets evaluated on the layout
$(VIEWS_DIR)/dsfec_%.sdc: $(VIEW_SPEF)
	@mkdir -p $(VIEWS_WORK)/sdc_$*
	$(call lay_out,flow/views_sdc.tcl,$(VIEWS_WORK)/sdc_$*,FINAL_DB=$(FINAL_DB) SRAM_LIBERTY=$(call sram_view,liberty) \
	    SPEF=$(VIEW_SPEF) SDC=$(if $(filter func,$*),$(FUNC_SDC),$(SHIFT_SDC)) OUT=$@)
	@grep '^views:' $(VIEWS_WORK)/sdc_$*/stdout.txt

# The timing model reads the functional constraints without their driving
# cells, so that no arc of it holds the delay of a cell outside the block.
$(VIEWS_WORK)/model_func.sdc: $(VIEWS_DIR)/dsfec_func.sdc
	sed '/^set_driving_cell /d' $< > $@

$(VIEWS_DIR)/dsfec_%.lib: $(VIEWS_WORK)/model_func.sdc $(VIEW_SPEF)
	@mkdir -p $(VIEWS_WORK)/liberty_$*
	$(call lay_out,flow/views_liberty.tcl,$(VIEWS_WORK)/liberty_$*,CORNER=$* FINAL_DB=$(FINAL_DB) \
	    SRAM_LIBERTY=$(call sram_view,liberty) SPEF=$(VIEW_SPEF) MODEL_SDC=$< OUT=$@)
	@grep '^views:' $(VIEWS_WORK)/liberty_$*/stdout.txt

$(VIEWS_DIR)/dsfec_pins.csv: $(VIEWS_DIR)/inputs.sha256 scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py --def $(FINAL_DIR)/final.def --out $@

# Checks of the views. Each keeps its report as its target.
# $(call view_check,REPORT,COMMAND)
define view_check
	@rm -f $1; $2 > $1.new 2>&1; status=$$?; cat $1.new; if [ $$status -eq 0 ]; then mv $1.new $1; else exit 1; fi
endef

$(VIEWS_WORK)/check_lef.log: $(VIEWS_DIR)/dsfec.lef scripts/check_lef.py scripts/pin_order.py
	$(call view_check,$@,$(PYTHON) scripts/check_lef.py --lef $< --def $(FINAL_DIR)/final.def \
	    --platform $(FLOW_HOME)/platforms/asap7 --macro-lef $(call sram_view,lef))

# Outline, pins and M7 obstructions against release 1.3's abstract
$(VIEWS_WORK)/check_abstract.log: $(VIEWS_DIR)/dsfec.lef scripts/check_abstract.py flow/abstract_1_3.lef
	$(call view_check,$@,$(PYTHON) scripts/check_abstract.py --reference flow/abstract_1_3.lef --lef $<)

# Port timing of the block at each corner, first with the driving cells of
# the constraints, then with ramps of the slews that those gave at the pins
# $(call port_timing,CORNER,OUT,LOG,VARIABLES)
define port_timing
	env CORNER=$1 NETLIST=$(VIEWS_DIR)/dsfec.v SPEF=$(VIEW_SPEF) SDC=$(FUNC_SDC) \
	    SRAM_LIBERTY=$(call sram_view,liberty) OUT=$2 $4 sta -no_splash -threads 1 -exit scripts/port_timing.tcl \
	    > $3 2>&1 || { grep -v '^Warning' $3 | tail -n 20; exit 1; }
endef

PORT_TIMING_INPUTS := $(VIEWS_DIR)/dsfec.v $(VIEW_SPEF) scripts/port_timing.tcl $(CONSTRAINTS)
PORT_TIMING := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/port_timing_$(corner).tsv $(VIEWS_WORK)/port_timing_$(corner)_driven.tsv)

# Kept after the checks, since the table and the run records read them
.SECONDARY: $(PORT_TIMING)

$(VIEWS_WORK)/port_timing_%_driven.tsv: $(PORT_TIMING_INPUTS)
	$(call port_timing,$*,$@,$(VIEWS_WORK)/port_timing_$*_driven.log)

$(VIEWS_WORK)/port_timing_%.tsv: $(VIEWS_WORK)/port_timing_%_driven.tsv $(PORT_TIMING_INPUTS)
	$(call port_timing,$*,$@,$(VIEWS_WORK)/port_timing_$*.log,SLEWS=$<)

$(VIEWS_WORK)/check_liberty_%.log: $(VIEWS_DIR)/dsfec_%.lib $(VIEWS_WORK)/port_timing_%.tsv $(VIEWS_WORK)/port_timing_%_driven.tsv \
    scripts/check_liberty.py
	$(call view_check,$@,$(PYTHON) scripts/check_liberty.py --liberty $< --timing $(VIEWS_WORK)/port_timing_$*.tsv \
	    --driven $(VIEWS_WORK)/port_timing_$*_driven.tsv --corner $*)

# The model's check on a bad input: release 1.1's ring ports with
# ring_shift's setup 11 ps high, the error that timing a gate's inputs
# together once gave. Every corner must fail on ring_shift's setup alone.
LIBERTY_BAD_CASE := tests/cases/liberty_setup_high
LIBERTY_BAD_WORK := $(VIEWS_WORK)/liberty_bad

check-liberty-bad:
	@mkdir -p $(LIBERTY_BAD_WORK)
	@for corner in $(VIEW_CORNERS); do \
	    log=$(LIBERTY_BAD_WORK)/$$corner.log; \
	    if $(PYTHON) scripts/check_liberty.py --liberty $(LIBERTY_BAD_CASE)/dsfec_$$corner.lib \
	        --timing $(LIBERTY_BAD_CASE)/port_timing_$$corner.tsv --corner $$corner > $$log 2>&1; then \
	        cat $$log; echo "liberty bad case $$corner: the check passed"; exit 1; \
	    fi; \
	    faults=$$(grep -c ": model .* ps, block .* ps" $$log); \
	    shifted=$$(grep -c "^liberty $$corner: ring_shift setup \(rise\|fall\): model" $$log); \
	    if [ "$$faults" -ne 2 ] || [ "$$shifted" -ne 2 ]; then \
	        cat $$log; echo "liberty bad case $$corner: failed, but not on ring_shift's setup alone"; exit 1; \
	    fi; \
	    grep -E "ring_shift setup|FAIL" $$log; \
	done

# Port slacks as a top level reads them with the hand-off constraints, flat
# and through the model
TOP_TIMING_WORK := $(VIEWS_WORK)/top_timing
# $(call top_timing,CORNER,SIDE,OUT,VARIABLES)
define top_timing
	@mkdir -p $(TOP_TIMING_WORK)
	env CORNER=$1 SIDE=$2 STAGE_DIR=$(TOP_TIMING_WORK)/$2_$1 NETLIST=$(VIEWS_DIR)/dsfec.v SDC=$(VIEWS_DIR)/dsfec_func.sdc \
	    SRAM_LIBERTY=$(call sram_view,liberty) OUT=$3 $4 sta -no_splash -threads 1 -exit scripts/top_timing.tcl \
	    > $(TOP_TIMING_WORK)/$2_$1.log 2>&1 || { grep -v '^Warning' $(TOP_TIMING_WORK)/$2_$1.log | tail -n 20; exit 1; }
endef

TOP_TIMING_INPUTS := $(VIEWS_DIR)/dsfec.v $(VIEWS_DIR)/dsfec_func.sdc scripts/top_timing.tcl

$(TOP_TIMING_WORK)/flat_%.tsv: $(TOP_TIMING_INPUTS) $(VIEW_SPEF)
	$(call top_timing,$*,flat,$@,SPEF=$(VIEW_SPEF))

$(TOP_TIMING_WORK)/model_%.tsv: $(TOP_TIMING_INPUTS) $(VIEWS_DIR)/dsfec_%.lib
	$(call top_timing,$*,model,$@,MODEL=$(VIEWS_DIR)/dsfec_$*.lib)

TOP_TIMING := $(foreach corner,$(VIEW_CORNERS),$(TOP_TIMING_WORK)/flat_$(corner).tsv $(TOP_TIMING_WORK)/model_$(corner).tsv)

# Model against flat timing with driving cells, worst of each port group at
# each corner
port-table: $(PORT_TABLE)

$(PORT_TABLE) $(PORT_TABLE_DETAILS) &: $(VIEW_LIBERTY) $(filter %_driven.tsv,$(PORT_TIMING)) $(TOP_TIMING) \
    scripts/port_groups.py scripts/check_liberty.py
	$(PYTHON) scripts/port_groups.py $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(VIEWS_DIR)/dsfec_$(corner).lib \
	    $(VIEWS_WORK)/port_timing_$(corner)_driven.tsv $(TOP_TIMING_WORK)/flat_$(corner).tsv $(TOP_TIMING_WORK)/model_$(corner).tsv) \
	    --out $(PORT_TABLE) --details $(PORT_TABLE_DETAILS)

$(VIEWS_WORK)/check_pin_plan.log: $(VIEWS_DIR)/dsfec_pins.csv scripts/check_pin_plan.py $(if $(PIN_PLAN),$(PIN_PLAN),FORCE)
	@test -n "$(PIN_PLAN)" || { rm -f $@; echo "pin plan: FAIL, no pin_plan.txt in $(PLACE_DIR), $(GLOBAL_DIR) or $(FLOORPLAN_DIR)"; exit 1; }
	$(call view_check,$@,$(PYTHON) scripts/check_pin_plan.py --order $< --plan $(PIN_PLAN))

# Hand-off reports
latency-report: $(LATENCY_REPORT)

$(LATENCY_WORK)/inputs.sha256: FORCE
	$(call stamp,$@,$(REPORT_RTL_FILES) $(REPORT_TB_FILES) tb/fakeram_32x46.sv $(DESIGN_JSON) tools/reports.mk,$(REPORT_SIMULATOR))

$(LATENCY_REPORT): $(LATENCY_WORK)/inputs.sha256 scripts/latency_report.py signoff/dsfec.limits.toml $(CELL_MODEL_LVT)
	$(call latency_runs,$(LATENCY_WORK)/runs)
	$(PYTHON) scripts/latency_report.py --design $(DESIGN_JSON) --limits signoff/dsfec.limits.toml \
	    --logs $(LATENCY_WORK)/runs --simulator "$(REPORT_SIMULATOR)" --out $@

ir-report: $(IR_REPORT)

$(IR_WORK)/activity.sha256: FORCE
	@test -s $(FINAL_DIR)/final.v || { echo "ir: no $(FINAL_DIR)/final.v, which make final builds"; exit 1; }
	$(call stamp,$@,$(FINAL_DIR)/final.v $(REPORT_TB_FILES) tb/fakeram_32x46.sv $(DESIGN_JSON) tools/reports.mk,$(ACTIVITY_SIMULATOR))

$(IR_WORK)/activity/workload.vcd: $(IR_WORK)/activity.sha256 $(FLAVOUR_MODELS)
	$(call workload_activity,$(IR_WORK)/activity,$(FINAL_DIR)/final.v)

$(IR_WORK)/analysis.sha256: $(MEMORIES) FORCE
	@for file in $(FINAL_DB) $(FINAL_DIR)/final.spef; do test -s $$file || { echo "ir: no $$file, which make final builds"; exit 1; }; done
	$(call stamp,$@,$(FINAL_DB) $(FINAL_DIR)/final.spef $(CONSTRAINTS) flow/config.tcl flow/checks.tcl flow/ir.tcl \
	    flow/ir_feed.tcl signoff/dsfec.limits.toml $(MEMORIES),$(TOOL_VERSIONS) $(IR_EVEN_PITCHES) $(IR_FEED_PITCH) $(IR_PHASE_STEP) macros=$(MACRO_POWER_MW))

$(IR_WORK)/analysis/stdout.txt: $(IR_WORK)/analysis.sha256 $(IR_WORK)/activity/workload.vcd
	@test -n "$(MACRO_POWER_MW)" || { echo "ir: no [power] macro_mw for fakeram_32x46 in signoff/dsfec.limits.toml"; exit 1; }
	@rm -rf $(dir $@) && mkdir -p $(dir $@)
	$(call lay_out,flow/ir.tcl,$(dir $@),FINAL_DB=$(FINAL_DB) SPEF=$(FINAL_DIR)/final.spef SDC=$(FUNC_SDC) \
	    SRAM_LIBERTY=$(call sram_view,liberty) ACTIVITY=$(IR_WORK)/activity/workload.vcd ACTIVITY_SCOPE=activity_top/bench/dut \
	    MACRO_POWER_MW=$(MACRO_POWER_MW) EVEN_PITCHES="$(IR_EVEN_PITCHES)" FEED_PITCH=$(IR_FEED_PITCH) PHASE_STEP=$(IR_PHASE_STEP))

$(IR_REPORT) $(IR_PICTURES) &: $(IR_WORK)/analysis/stdout.txt scripts/ir_report.py
	$(PYTHON) scripts/ir_report.py --stage $(dir $<) --def $(FINAL_DIR)/final.def \
	    --activity "the sustained workload run ($(subst $(comma), ,$(WORKLOAD_RUN))) of the routed netlist in the simulator, over the whole run" \
	    --activity-log $(IR_WORK)/activity/run.log --block-share $(IR_BLOCK_SHARE_PCT) --out $(IR_REPORT)
