# dsfec: synthesis, layout to GDS, checks
#
# A stage is redone when the content of its inputs changes, not their dates:
# each has a stamp with the SHA-256 of its inputs, rewritten only when that
# sum changes.

BUILD ?= build/dsfec

# Two makes on one build folder would write the same stamp files, so the
# first takes a lock on the folder and a second waits for it. The goals then
# run in a make of their own under the lock.
ifeq ($(MAKELEVEL),0)

MAKE_GOALS := $(or $(MAKECMDGOALS),all)
.PHONY: $(MAKE_GOALS)

$(firstword $(MAKE_GOALS)):
	@mkdir -p $(dir $(BUILD))
	@flock -n $(BUILD).lock true || echo "make: $(BUILD) is in use, waiting for the make that holds $(BUILD).lock"
	@flock $(BUILD).lock $(MAKE) --no-print-directory $(MAKECMDGOALS)

$(wordlist 2,$(words $(MAKE_GOALS)),$(MAKE_GOALS)):
	@:

else

# The ECO names its own design file, with the patched copy of the sources
DESIGN_JSON ?= design.json

include tools/tools.mk
include tools/sim.mk
include tools/checks.mk
include tools/reports.mk

.DEFAULT_GOAL := all

PSYNC_LANES ?= 32
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
RTL := $(shell cat rtl/files.f)
CONSTRAINTS := $(FUNC_SDC) $(SHIFT_SDC) $(wildcard $(dir $(FUNC_SDC))*.tcl)
FLOW_COMMON := flow/config.tcl flow/common.tcl flow/checks.tcl flow/scan.tcl flow/fixed_cells.tcl flow/spares.tcl flow/reserve_load.tcl
PYTHON ?= python3

.DELETE_ON_ERROR:


.PHONY: ci-function placed-checks model targets targets-outline-case check-floorplan-outline-case equiv-final signoff release latency-report ir-report all memories synth floorplan global place cts route hold-repair hold-paths gds final early equiv check-floorplan picture ir-quick grid-trial ci bench clean views check-views update-views FORCE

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
	$(call stamp,$@,$(RTL) rtl/files.f $(CONSTRAINTS) tools/synth.tcl $(MEMORIES),lanes=$(PSYNC_LANES) flavours=$(SYNTH_FLAVOURS) defines=$(DESIGN_DEFINES) $(TOOL_VERSIONS))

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

# The same check with settings whose frozen core is one site wider than the
# layout's, which must fail its outline
check-floorplan-outline-case: $(PLACED_DB)
	@mkdir -p $(CHECK_DIR)
	sed 's/^set frozen_core_width 140.994$$/set frozen_core_width 141.210/' flow/config.tcl > $(CHECK_DIR)/config_wider.tcl
	@! cmp -s flow/config.tcl $(CHECK_DIR)/config_wider.tcl || { echo "check-floorplan-outline-case: the frozen width was not found"; exit 1; }
	@$(PYTHON) scripts/check_floorplan.py --def $(PLACE_DIR)/placed.def --record $(FLOORPLAN_DIR)/floorplan.txt \
	    --config $(CHECK_DIR)/config_wider.tcl --platform $(FLOW_HOME)/platforms/asap7 > $(CHECK_DIR)/floorplan_outline_case.log 2>&1; \
	    status=$$?; grep utilization $(CHECK_DIR)/floorplan_outline_case.log; \
	    if [ $$status -eq 0 ] || ! grep -q '^check_floorplan: FAIL utilization: core != the frozen' $(CHECK_DIR)/floorplan_outline_case.log; then \
	        echo "check-floorplan-outline-case: the check did not fail on the wider frozen core"; exit 1; fi
	@echo "check-floorplan-outline-case: the outline fails against a frozen core one site wider"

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

# The bench of both grades, each in a folder of its own
bench:
	signoff run signoff/dsfec.toml --only lock,design,bench --out build/signoff/bench
	signoff run signoff/dsfec_855.toml --only design,bench --out build/signoff/bench_855

# Specification targets that the sign-off command does not measure, and the
# hold floor of the routed block at FF
targets: $(PLACED_DB)
	$(PYTHON) scripts/targets.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) \
	    --record $(FLOORPLAN_DIR)/floorplan.txt --platform $(FLOW_HOME)/platforms/asap7 --memory-list $(MEMORIES) \
	    --memory-files $(wildcard $(NETLIST) $(PLACE_DIR)/placed.v $(FINAL_DIR)/final.v $(FINAL_DIR)/final.gds) \
	    --routed-netlist $(FINAL_DIR)/final.v --spef $(FINAL_DIR)/final.spef --mode func=$(FUNC_SDC) --mode shift=$(SHIFT_SDC) \
	    --sram-liberty $(call sram_view,liberty)

# The outline check against a core one site wider than the frozen one, which
# must fail
targets-outline-case: $(PLACED_DB)
	@$(PYTHON) scripts/targets.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) --record $(FLOORPLAN_DIR)/floorplan.txt \
	    --platform $(FLOW_HOME)/platforms/asap7 --memory-list $(MEMORIES) --routed-netlist $(FINAL_DIR)/final.v \
	    --spef $(FINAL_DIR)/final.spef --sram-liberty $(call sram_view,liberty) --only outline_frozen_at_rtl_freeze \
	    --frozen-core 141.210 88.020 > $(CHECK_DIR)/targets_outline_case.log 2>&1; status=$$?; \
	    cat $(CHECK_DIR)/targets_outline_case.log; \
	    if [ $$status -ne 1 ] || ! grep -q '^target outline_frozen_at_rtl_freeze .* FAIL$$' $(CHECK_DIR)/targets_outline_case.log; then \
	        echo "targets-outline-case: the outline check did not fail on a wider core"; exit 1; fi
	@echo "targets-outline-case: the outline check fails on a core 0.216 um wider"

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

# The whole sign-off of the routed block, with the project's own checks on
# it. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: final
	$(MAKE) equiv-final
	$(MAKE) scan-flush reset-x targets targets-outline-case CHECK_NETLIST=$(FINAL_DIR)/final.v CHECK_DEF=$(FINAL_DIR)/final.def
	$(MAKE) spares-check port-buffers-check spares-check-cases port-buffers-check-cases spares-chain-cases check-floorplan check-floorplan-outline-case
	$(MAKE) unit ir-hand ir-hand-doubled eco-cases abstract-cases abstract-floorplan-case power-cases
	$(MAKE) macro-edges macro-edges-case macro-gate-stuck-cases reserve-timing reserve-case
	$(MAKE) cycle-count cycle-count-cases status-timing status-timing-cases lookahead-hunt lookahead-hunt-cases grade-proofs
	signoff run signoff/dsfec_855.toml --only design,bench --out build/signoff/bench_855
	signoff run signoff/dsfec.toml --only power --out build/signoff/power
	$(MAKE) power-report POWER_RUN=build/signoff/power
	$(MAKE) views
	signoff run signoff/dsfec.toml $(SIGNOFF_FLAGS) --out build/signoff/dsfec
	$(MAKE) power-agree POWER_FULL_RUN=build/signoff/dsfec

# The release bars, on the build that make signoff judged
release:
	signoff run signoff/dsfec.toml --release --out build/signoff/release

include views.mk
include abstract.mk
include spares.mk
include ir_case.mk
include masks.mk
include macro_edges.mk
include power.mk
include reserve.mk
include grade.mk
include cycle.mk
include status.mk
include lookahead.mk

# Reference model cross-check and the vectors in tests/cases
model:
	$(PYTHON) model/run.py

# Landing check, about 15 minutes
ci-function:
	signoff run signoff/dsfec.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci
	signoff run signoff/dsfec_855.toml --only design,bench --out build/signoff/ci_855

ci: ci-function cycle-count cycle-count-cases bench-grade-cases status-timing status-timing-cases lookahead-hunt lookahead-hunt-cases \
    unit-fifo-reset unit-fifo-reset-before unit-fifo-reset-close-before unit-count-copy unit-count-copy-before \
    place equiv early check-floorplan check-floorplan-outline-case placed-checks

# Spares and port buffers of the placed block, the failing cases of their
# checks, and the IR report's hand case
placed-checks: $(PLACED_DB)
	$(MAKE) spares-check port-buffers-check SPARES_DEF=$(PLACE_DIR)/placed.def PORT_BUFFER_DEF=$(PLACE_DIR)/placed.def
	$(MAKE) spares-check-cases port-buffers-check-cases ir-hand ir-hand-doubled check-liberty-bad
	$(MAKE) check-abstract-def abstract-cases power-cases macro-gate-stuck-cases reserve-case

clean:
	rm -rf $(BUILD) $(VIEWS_DIR) build/memories

# Functional ECOs
include eco/eco.mk

FORCE:

endif
