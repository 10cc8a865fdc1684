# dsfec: synthesis, layout to GDS, checks
#
# A stage is redone when the content of its inputs changes, not their dates:
# each has a stamp with the SHA-256 of its inputs, rewritten only when that
# sum changes.

# The ECO names its own design file, with the patched copy of the sources
DESIGN_JSON ?= design.json

include tools/tools.mk
include tools/sim.mk
include tools/checks.mk
include tools/reports.mk

.DEFAULT_GOAL := all

PSYNC_LANES ?= 32
BUILD ?= build/dsfec
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
RTL := $(shell cat rtl/files.f)
CONSTRAINTS := $(FUNC_SDC) $(SHIFT_SDC) $(wildcard $(dir $(FUNC_SDC))*.tcl)
FLOW_COMMON := flow/config.tcl flow/common.tcl flow/checks.tcl flow/scan.tcl
PYTHON ?= python3

.DELETE_ON_ERROR:


.PHONY: ci-function ci-eco-function model targets equiv-final signoff release latency-report ir-report all memories synth floorplan global place cts route hold-repair hold-paths gds final early equiv check-floorplan picture ir-quick grid-trial ci bench clean views check-views update-views FORCE

all: place

# $(call stamp,STAMP_FILE,INPUT_FILES,WORDS)
define stamp
	@mkdir -p $(dir $1)
	@{ sha256sum $2; echo '$3'; } > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; echo "inputs of $(notdir $(patsubst %/,%,$(dir $1))) changed"; fi
endef

# Memory list from the installed kit, without the withdrawn 128x64 macros
MEMORIES := build/memories/memories.json

memories: $(MEMORIES)

# Read afresh on every run, so that a change in the kit is seen; the stamps
# below redo nothing while its content stays the same.
$(MEMORIES): FORCE
	$(PYTHON) scripts/memory_list.py --out $(dir $@)

sram_view = $(shell $(PYTHON) -c 'import json, sys; m = json.load(open("$(MEMORIES)")); \
    print(*[m["platform"] + "/" + v["path"] for k in m["kept"] if k["name"] == "fakeram_32x46" for v in k["views"] if v["kind"] == "$1"])')

# Synthesis
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/dsfec.v

synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha256: $(MEMORIES) FORCE
	$(call stamp,$@,$(RTL) rtl/files.f $(CONSTRAINTS) tools/synth.tcl $(MEMORIES),lanes=$(PSYNC_LANES) flavours=$(SYNTH_FLAVOURS) $(TOOL_VERSIONS))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(SYNTH_DIR),$(call sram_view,liberty),$(FUNC_SDC))
	$(PYTHON) scripts/check_memories.py --list $(MEMORIES) $@
	@echo "netlist: $@"

# Layout stages
LAYOUT_VARIABLES = SDC=$(FUNC_SDC) SRAM_LIBERTY=$(call sram_view,liberty) SRAM_LEF=$(call sram_view,lef)

FLOORPLAN_DIR := $(BUILD)/floorplan
FLOORPLAN_DB := $(FLOORPLAN_DIR)/floorplan.odb

floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DIR)/inputs.sha256: $(NETLIST) FORCE
	$(call stamp,$@,$(NETLIST) $(CONSTRAINTS) $(FLOW_COMMON) flow/floorplan.tcl flow/power_grid.tcl $(MEMORIES),$(TOOL_VERSIONS))

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha256
	$(call lay_out,flow/floorplan.tcl,$(FLOORPLAN_DIR),$(LAYOUT_VARIABLES) NETLIST=$(NETLIST))

GLOBAL_DIR := $(BUILD)/global
GLOBAL_DB := $(GLOBAL_DIR)/global.odb

global: $(GLOBAL_DB)

$(GLOBAL_DIR)/inputs.sha256: $(FLOORPLAN_DB) FORCE
	$(call stamp,$@,$(FLOORPLAN_DB) $(CONSTRAINTS) $(FLOW_COMMON) flow/global_place.tcl,$(TOOL_VERSIONS))

$(GLOBAL_DB): $(GLOBAL_DIR)/inputs.sha256
	$(call lay_out,flow/global_place.tcl,$(GLOBAL_DIR),$(LAYOUT_VARIABLES) FLOORPLAN_DB=$(FLOORPLAN_DB))

PLACE_DIR := $(BUILD)/place
PLACED_DB := $(PLACE_DIR)/placed.odb

place: $(PLACED_DB)

$(PLACE_DIR)/inputs.sha256: $(GLOBAL_DB) FORCE
	$(call stamp,$@,$(GLOBAL_DB) $(CONSTRAINTS) $(FLOW_COMMON) flow/detail_place.tcl,$(TOOL_VERSIONS))

$(PLACED_DB): $(PLACE_DIR)/inputs.sha256
	$(call lay_out,flow/detail_place.tcl,$(PLACE_DIR),$(LAYOUT_VARIABLES) GLOBAL_DB=$(GLOBAL_DB))

CTS_DIR := $(BUILD)/cts
CTS_DB := $(CTS_DIR)/cts.odb
REPORT_SCRIPT := flow/report.tcl flow/modes.tcl

cts: $(CTS_DB)

$(CTS_DIR)/inputs.sha256: $(PLACED_DB) FORCE
	$(call stamp,$@,$(PLACED_DB) $(CONSTRAINTS) $(FLOW_COMMON) $(REPORT_SCRIPT) flow/cts.tcl,$(TOOL_VERSIONS))

$(CTS_DB): $(CTS_DIR)/inputs.sha256
	$(call lay_out,flow/cts.tcl,$(CTS_DIR),$(LAYOUT_VARIABLES) SHIFT_SDC=$(SHIFT_SDC) PLACED_DB=$(PLACED_DB))

ROUTE_DIR := $(BUILD)/route
ROUTED_DB := $(ROUTE_DIR)/final.odb

route: $(ROUTED_DB)

$(ROUTE_DIR)/inputs.sha256: $(CTS_DB) FORCE
	$(call stamp,$@,$(CTS_DB) $(CONSTRAINTS) $(FLOW_COMMON) $(REPORT_SCRIPT) $(LAYOUT_HOOKS) flow/route.tcl,$(TOOL_VERSIONS))

$(ROUTED_DB): $(ROUTE_DIR)/inputs.sha256
	$(call lay_out,flow/route.tcl,$(ROUTE_DIR),$(LAYOUT_VARIABLES) SHIFT_SDC=$(SHIFT_SDC) CTS_DB=$(CTS_DB))

# Hold repair on the extracted wires of the routed block. Everything after
# it reads the routed block from FINAL_DIR, which the ECO points at its own
# stage; the hold repair rules then stay out.
FINAL_DIR ?= $(BUILD)/hold_repair
FINAL_DB := $(FINAL_DIR)/final.odb

ifeq ($(FINAL_DIR),$(BUILD)/hold_repair)
hold-repair: $(FINAL_DB)

$(FINAL_DIR)/inputs.sha256: $(ROUTED_DB) FORCE
	$(call stamp,$@,$(ROUTED_DB) $(ROUTE_DIR)/final.spef $(CONSTRAINTS) $(FLOW_COMMON) $(REPORT_SCRIPT) $(LAYOUT_HOOKS) \
	    flow/hold_repair.tcl,$(TOOL_VERSIONS))

$(FINAL_DB): $(FINAL_DIR)/inputs.sha256
	$(call lay_out,flow/hold_repair.tcl,$(FINAL_DIR),$(LAYOUT_VARIABLES) SHIFT_SDC=$(SHIFT_SDC) \
	    ROUTED_DB=$(ROUTED_DB) ROUTED_SPEF=$(ROUTE_DIR)/final.spef)
endif

# GDS: the cells' and macros' layouts merged into the routed DEF
FINAL_GDS := $(FINAL_DIR)/final.gds
GDS_DIR := $(FINAL_DIR)/gds

gds: $(FINAL_GDS)

$(GDS_DIR)/inputs.sha256: $(FINAL_DB) FORCE
	$(call stamp,$@,$(FINAL_DIR)/final.def flow/gds.py $(MEMORIES),klayout=$(shell klayout -v))

$(FINAL_GDS): $(GDS_DIR)/inputs.sha256
	klayout -zz -r flow/gds.py -rd design_def=$(FINAL_DIR)/final.def -rd out=$@ \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 -rd macro_lef=$(call sram_view,lef) \
	    > $(GDS_DIR)/gds.log 2>&1 || { tail -n 20 $(GDS_DIR)/gds.log; rm -f $@; exit 1; }
	@grep -E '^gds:' $(GDS_DIR)/gds.log

FINAL_PICTURE := $(FINAL_DIR)/final.png
PICTURE_DIR := $(FINAL_DIR)/picture

$(PICTURE_DIR)/inputs.sha256: $(FINAL_DB) FORCE
	$(call stamp,$@,$(FINAL_DIR)/final.def flow/final_picture.tcl,)

$(FINAL_PICTURE): $(PICTURE_DIR)/inputs.sha256
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DIR)/final.def PICTURE_FILE=$@ \
	    SRAM_LEF=$(call sram_view,lef) openroad -exit -no_splash -threads $(THREADS) flow/final_picture.tcl \
	    > $(PICTURE_DIR)/picture.log 2>&1 || { tail -n 20 $(PICTURE_DIR)/picture.log; exit 1; }
	@echo "picture: $@"

final: $(FINAL_GDS) $(FINAL_PICTURE)

# The README's picture, a reduced copy of the routed block's
doc/layout.png: $(FINAL_PICTURE)
	convert $< -resize 600x -colors 64 $@

# Checks
check-floorplan: $(PLACED_DB)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACE_DIR)/placed.def --record $(FLOORPLAN_DIR)/floorplan.txt \
	    --config flow/config.tcl --platform $(FLOW_HOME)/platforms/asap7

early: $(PLACED_DB)
	signoff run signoff/dsfec.toml --early $(PLACE_DIR)/placed.def

EQUIV_DIR := $(BUILD)/equiv
EQUIV_LIBERTY = $(foreach flavour,$(SYNTH_FLAVOURS),$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(flavour)_SS_nldm_2*.lib*)) \
    $(call sram_view,liberty)

equiv: $(PLACED_DB)
	$(call prove_equal,$(EQUIV_DIR),$(PLACE_DIR)/placed.v,$(SYNTH_DIR)/stages,$(EQUIV_LIBERTY))

# Quick IR case of the placed block, for judging a grid before the routed
# netlist's workload run exists. The cells draw what they drew in that run
# on the last routed block (10.0 mW at SS), spread as one activity over
# every net, and each macro 2 mW. It reads the placement with the clock
# tree built: before the tree, each clock gate drives all its registers
# alone and shows as a hot spot of 19 mV that the routed block never has.
QUICK_IR_CELL_MW ?= 10.0
QUICK_IR_DB ?= $(CTS_DB)
QUICK_IR_DIR ?= $(CTS_DIR)/ir_quick

ir-quick: $(QUICK_IR_DB)
	@mkdir -p $(QUICK_IR_DIR)
	$(call lay_out,flow/ir_quick.tcl,$(QUICK_IR_DIR),IR_DB=$(QUICK_IR_DB) SDC=$(FUNC_SDC) SRAM_LIBERTY=$(call sram_view,liberty) \
	    CELL_POWER_MW=$(QUICK_IR_CELL_MW) MACRO_POWER_MW=$(MACRO_POWER_MW) FEED_PITCH=20 PHASE_STEP=2)
	@grep -E '^ir: (VDD|VSS)' $(QUICK_IR_DIR)/stdout.txt

# A trial grid on the clock tree database of a build: TRIAL_SETTINGS names a
# file of settings that overrides flow/config.tcl. The trial's database then
# goes through the quick IR case.
TRIAL_DIR ?= build/trial/grid
TRIAL_SETTINGS ?= /dev/null

grid-trial: $(CTS_DB)
	@mkdir -p $(TRIAL_DIR)
	$(call lay_out,flow/grid_trial.tcl,$(TRIAL_DIR),$(LAYOUT_VARIABLES) TRIAL_DB=$(CTS_DB) TRIAL_SETTINGS=$(TRIAL_SETTINGS) TRIAL_ROUTE=1)
	$(MAKE) ir-quick QUICK_IR_DB=$(TRIAL_DIR)/trial.odb QUICK_IR_DIR=$(TRIAL_DIR)/ir

picture: $(PLACED_DB)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACE_DIR)/placed.def PICTURE_FILE=$(PLACE_DIR)/placed.png \
	    SRAM_LEF=$(call sram_view,lef) openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl \
	    > $(PLACE_DIR)/picture.log 2>&1 || { tail -n 20 $(PLACE_DIR)/picture.log; exit 1; }
	@echo "picture: $(PLACE_DIR)/placed.png"

bench:
	signoff run signoff/dsfec.toml --only lock,design,bench --out build/signoff/bench

# Specification targets that the sign-off command does not measure, and the
# hold floor of the routed block at FF
targets: $(PLACED_DB)
	$(PYTHON) scripts/targets.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) \
	    --record $(FLOORPLAN_DIR)/floorplan.txt --platform $(FLOW_HOME)/platforms/asap7 --memory-list $(MEMORIES) \
	    --memory-files $(wildcard $(NETLIST) $(PLACE_DIR)/placed.v $(FINAL_DIR)/final.v $(FINAL_DIR)/final.gds) \
	    --routed-netlist $(FINAL_DIR)/final.v --spef $(FINAL_DIR)/final.spef --mode func=$(FUNC_SDC) --mode shift=$(SHIFT_SDC) \
	    --sram-liberty $(call sram_view,liberty)

# Five worst hold paths of each mode at FF, on the routed block as it stands,
# for the run records
HOLD_PATHS := $(FINAL_DIR)/reports/hold_paths_FF_func.rpt $(FINAL_DIR)/reports/hold_paths_FF_shift.rpt

hold-paths: $(HOLD_PATHS)
	@grep -H '^worst hold' $(HOLD_PATHS)

$(FINAL_DIR)/reports/hold_paths_FF_%.rpt: $(MEMORIES) FORCE
	@for file in $(FINAL_DIR)/final.v $(FINAL_DIR)/final.spef; do test -s $$file || { echo "hold-paths: no $$file, which make final builds"; exit 1; }; done
	env CORNER=FF NETLIST=$(FINAL_DIR)/final.v SPEF=$(FINAL_DIR)/final.spef SDC=$(if $(filter func,$*),$(FUNC_SDC),$(SHIFT_SDC)) \
	    SRAM_LIBERTY=$(call sram_view,liberty) CHECK=hold COUNT=5 sta -no_splash -exit scripts/worst_paths.tcl > $@.log 2>&1 \
	    && grep -q '^worst hold' $@.log || { grep -v '^Warning' $@.log | tail -n 5; exit 1; }
	@grep -v '^Warning' $@.log > $@

CHECK_DEF ?= $(PLACE_DIR)/placed.def
scan-flush reset-x-netlist: $(PLACED_DB)

EQUIV_FINAL_DIR ?= $(BUILD)/equiv_final
EQUIV_STAGES ?= $(SYNTH_DIR)/stages

equiv-final: $(FINAL_DB)
	$(call prove_equal,$(EQUIV_FINAL_DIR),$(FINAL_DIR)/final.v,$(EQUIV_STAGES),$(EQUIV_LIBERTY))

# The whole sign-off of release 1.1 on its routed block and of release 1.2
# on the ECO's, each with the project's own checks on it. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: final
	$(MAKE) equiv-final
	$(MAKE) scan-flush reset-x targets CHECK_NETLIST=$(FINAL_DIR)/final.v CHECK_DEF=$(FINAL_DIR)/final.def
	$(MAKE) views
	$(MAKE) eco-final $(ECO_NETLIST) $(ECO_RESYNTH)
	@echo "ECO checks and views in the background, log in build/signoff/eco_prepare.log"
	@mkdir -p build/signoff
	@$(MAKE) eco-checks eco-views > build/signoff/eco_prepare.log 2>&1 & prepare=$$!; \
	    signoff run signoff/dsfec.toml $(SIGNOFF_FLAGS) --out build/signoff/dsfec; status=$$?; \
	    wait $$prepare; prepare_status=$$?; tail -n 40 build/signoff/eco_prepare.log; \
	    test $$status -eq 0 && test $$prepare_status -eq 0
	signoff run signoff/dsfec_eco.toml $(SIGNOFF_FLAGS) --out build/signoff/dsfec_eco

# The release bars, on the ECO build that make signoff judged
release:
	signoff run signoff/dsfec_eco.toml --release --out build/signoff/release

# Hand-off views
# They are written from the routed block as it stands and start no layout
# stage, so a copy of a routed build given as BUILD is only read. make final
# builds the routed block.
VIEWS_DIR ?= $(BUILD)-views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEW_CORNERS := SS TT FF
VIEW_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dsfec_$(corner).spef)
VIEW_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dsfec_$(corner).lib)
VIEW_SDC := $(VIEWS_DIR)/dsfec_func.sdc $(VIEWS_DIR)/dsfec_shift.sdc
VIEW_FILES := $(VIEWS_DIR)/dsfec.gds $(VIEWS_DIR)/dsfec.lef $(VIEWS_DIR)/dsfec.v $(VIEW_SPEF) $(VIEW_LIBERTY) \
    $(VIEW_SDC) $(VIEWS_DIR)/dsfec_pins.csv
VIEW_CHECKS := $(VIEWS_WORK)/check_lef.log $(VIEWS_WORK)/check_liberty.log $(VIEWS_WORK)/check_pin_plan.log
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
MACRO_POWER_MW = $(shell $(PYTHON) -c 'import tomllib; print(tomllib.load(open("signoff/dsfec.limits.toml", "rb"))["power"]["macro_mw"]["fakeram_32x46"])')
HANDOFF_REPORTS := $(LATENCY_REPORT) $(IR_REPORT) $(IR_PICTURES)
# Views that are committed under views/
COMMITTED_VIEWS := $(VIEWS_DIR)/dsfec.lef $(VIEW_LIBERTY) $(VIEWS_DIR)/dsfec_pins.csv $(HANDOFF_REPORTS)
# Pin plan of the stage that places the pins last
PIN_PLAN ?= $(firstword $(wildcard $(PLACE_DIR)/pin_plan.txt $(GLOBAL_DIR)/pin_plan.txt $(FLOORPLAN_DIR)/pin_plan.txt))

views: $(VIEW_FILES) $(VIEW_CHECKS) $(HANDOFF_REPORTS)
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
$(VIEWS_DIR)/dsfec_%.sdc: $(VIEWS_DIR)/dsfec_SS.spef $(VIEWS_DIR)/dsfec_FF.spef
	@mkdir -p $(VIEWS_WORK)/sdc_$*
	$(call lay_out,flow/views_sdc.tcl,$(VIEWS_WORK)/sdc_$*,FINAL_DB=$(FINAL_DB) SRAM_LIBERTY=$(call sram_view,liberty) \
	    SLOW_SPEF=$(VIEWS_DIR)/dsfec_SS.spef FAST_SPEF=$(VIEWS_DIR)/dsfec_FF.spef \
	    SDC=$(if $(filter func,$*),$(FUNC_SDC),$(SHIFT_SDC)) OUT=$@)
	@grep '^views:' $(VIEWS_WORK)/sdc_$*/stdout.txt

# The timing model reads the functional constraints without their driving
# cells, so that no arc of it holds the delay of a cell outside the block.
$(VIEWS_WORK)/model_func.sdc: $(VIEWS_DIR)/dsfec_func.sdc
	sed '/^set_driving_cell /d' $< > $@

$(VIEWS_DIR)/dsfec_%.lib: $(VIEWS_WORK)/model_func.sdc $(VIEWS_DIR)/dsfec_%.spef
	@mkdir -p $(VIEWS_WORK)/liberty_$*
	$(call lay_out,flow/views_liberty.tcl,$(VIEWS_WORK)/liberty_$*,CORNER=$* FINAL_DB=$(FINAL_DB) \
	    SRAM_LIBERTY=$(call sram_view,liberty) SPEF=$(VIEWS_DIR)/dsfec_$*.spef MODEL_SDC=$< OUT=$@)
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

# Port timing of the block at SS, first with the driving cells of the
# constraints, then with ramps of the slews that those gave at the pins
# $(call port_timing,OUT,LOG,VARIABLES)
define port_timing
	env CORNER=SS NETLIST=$(VIEWS_DIR)/dsfec.v SPEF=$(VIEWS_DIR)/dsfec_SS.spef SDC=$(FUNC_SDC) \
	    SRAM_LIBERTY=$(call sram_view,liberty) OUT=$1 $3 sta -no_splash -exit scripts/port_timing.tcl \
	    > $2 2>&1 || { grep -v '^Warning' $2 | tail -n 20; exit 1; }
endef

PORT_TIMING_INPUTS := $(VIEWS_DIR)/dsfec.v $(VIEWS_DIR)/dsfec_SS.spef scripts/port_timing.tcl $(CONSTRAINTS)

$(VIEWS_WORK)/port_timing_SS_driven.tsv: $(PORT_TIMING_INPUTS)
	$(call port_timing,$@,$(VIEWS_WORK)/port_timing_driven.log)

$(VIEWS_WORK)/port_timing_SS.tsv: $(VIEWS_WORK)/port_timing_SS_driven.tsv $(PORT_TIMING_INPUTS)
	$(call port_timing,$@,$(VIEWS_WORK)/port_timing.log,SLEWS=$<)

$(VIEWS_WORK)/check_liberty.log: $(VIEWS_DIR)/dsfec_SS.lib $(VIEWS_WORK)/port_timing_SS.tsv scripts/check_liberty.py
	$(call view_check,$@,$(PYTHON) scripts/check_liberty.py --liberty $< --timing $(VIEWS_WORK)/port_timing_SS.tsv \
	    --driven $(VIEWS_WORK)/port_timing_SS_driven.tsv --corner SS)

$(VIEWS_WORK)/check_pin_plan.log: $(VIEWS_DIR)/dsfec_pins.csv scripts/check_pin_plan.py $(if $(PIN_PLAN),$(PIN_PLAN),FORCE)
	@test -n "$(PIN_PLAN)" || { rm -f $@; echo "pin plan: FAIL, no pin_plan.txt in $(PLACE_DIR), $(GLOBAL_DIR) or $(FLOORPLAN_DIR)"; exit 1; }
	$(call view_check,$@,$(PYTHON) scripts/check_pin_plan.py --order $< --plan $(PIN_PLAN))

# Hand-off reports
latency-report: $(LATENCY_REPORT)

$(LATENCY_WORK)/inputs.sha256: FORCE
	$(call stamp,$@,$(REPORT_RTL_FILES) $(REPORT_TB_FILES) tb/fakeram_32x46.sv $(DESIGN_JSON) tools/reports.mk,$(REPORT_SIMULATOR))

$(LATENCY_REPORT): $(LATENCY_WORK)/inputs.sha256 scripts/latency_report.py signoff/dsfec.limits.toml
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
	    flow/ir_feed.tcl signoff/dsfec.limits.toml $(MEMORIES),$(TOOL_VERSIONS) $(IR_EVEN_PITCHES) $(IR_FEED_PITCH) $(IR_PHASE_STEP))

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

# Reference model cross-check and the vectors in tests/cases
model:
	$(PYTHON) model/run.py

# Landing check, about 15 minutes
ci-function:
	signoff run signoff/dsfec.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci

# The ECO's bench and mutants on the patched copy, beside the release's
ci-eco-function: eco-src
	signoff run signoff/dsfec_eco.toml --only lock,design,bench,mutants --out build/signoff/ci-eco

ci: ci-function ci-eco-function place equiv early check-floorplan

clean:
	rm -rf $(BUILD) $(VIEWS_DIR) build/memories

# Release 1.2
include eco/eco.mk

FORCE:
