# Simulator commands for the checks outside sign-off: the scan flush through
# every chain, the four-state reset check and the macro clock-edge count.
# They run in Poppy.

CHECK_DIR ?= build/checks
CHECK_NETLIST ?= $(BUILD)/place/placed.v
SCAN_CHAIN_LIST ?= $(BUILD)/global/scan_chains.txt
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODEL_FILES := $(notdir $(wildcard $(KIT_CELLS)/asap7sc7p5t_*.v)) empty.v
# Benches, which an ECO takes from its changed copy
SCAN_TB ?= tests/scan/scan_flush_tb.sv
RESET_TB ?= tests/reset/reset_x_tb.sv
DESIGN_FILES = $(shell $(PYTHON) -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["files"])')

# The kit models its RVT cells only. LVT and SLVT cells have the same
# functions, so their models are the RVT ones under the other suffix.
FLAVOUR_MODELS := $(foreach flavour,L SL,$(addprefix $(CHECK_DIR)/models/$(flavour)_,$(KIT_MODEL_FILES)))
NETLIST_MODELS = $(addprefix $(KIT_CELLS)/,$(KIT_MODEL_FILES)) $(FLAVOUR_MODELS)

$(CHECK_DIR)/models/L_%: $(KIT_CELLS)/%
	@mkdir -p $(dir $@)
	perl -pe 's/^(\s*module\s+\w+_ASAP7_75t_)R\b/$${1}L/' $< > $@

$(CHECK_DIR)/models/SL_%: $(KIT_CELLS)/%
	@mkdir -p $(dir $@)
	perl -pe 's/^(\s*module\s+\w+_ASAP7_75t_)R\b/$${1}SL/' $< > $@

# A netlist with the kit's cell models, run without its timing, and RTL
# with the kit's clock-gate cells
NETLIST_SIM_FILES = $(addprefix -v ,$(NETLIST_MODELS))
NETLIST_SIM_OPTIONS := -nospecify
RTL_SIM_FILES = $(addprefix -v ,$(CELL_MODELS))

# A second top-level module beside the bench, such as a monitor, and a
# text macro for the sources
sim_second_top = --top $1
sim_define = -D$1

# $(call check_sim,NAME,TOP,FILES,OPTIONS,PASS_LINE)
# Passes when the simulator exits 0 and the bench prints its pass line.
define check_sim
	@mkdir -p $(CHECK_DIR)/$1
	@$(SIM_TOOL) sim --threads $(SIM_THREADS) --timescale 1ns/1ps $4 --top $2 $3 > $(CHECK_DIR)/$1/sim.log 2>&1 \
	    && grep -q '^$5' $(CHECK_DIR)/$1/sim.log \
	    || { grep -v '^ *$$' $(CHECK_DIR)/$1/sim.log | tail -n 20; echo "$1: failed, log in $(CHECK_DIR)/$1/sim.log"; exit 1; }
endef

.PHONY: scan-flush reset-x reset-x-rtl reset-x-netlist

# Scan flush in shift mode. The chain list gives the lengths, the netlist
# the polarity of each chain.
scan-flush: $(FLAVOUR_MODELS)
	@test -n "$(wildcard $(KIT_CELLS)/asap7sc7p5t_*.v)" || { echo "scan-flush: no cell models in $(KIT_CELLS)"; exit 1; }
	@mkdir -p $(CHECK_DIR)/scan
	$(PYTHON) scripts/scan_chains.py --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAIN_LIST) $(if $(SPARES_TAKEN),--taken $(SPARES_TAKEN)) \
	    --platform $(FLOW_HOME)/platforms/asap7 --out $(CHECK_DIR)/scan/expected.txt
	$(call check_sim,scan,scan_flush_tb,$(addprefix -v ,$(NETLIST_MODELS)) tb/fakeram_32x46.sv $(CHECK_NETLIST) \
	    $(SCAN_TB) +expected=$(CHECK_DIR)/scan/expected.txt,-nospecify,SCAN PASS)
	@grep -E '^(chain|SCAN)' $(CHECK_DIR)/scan/sim.log

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl: $(CELL_MODEL_LVT)
	$(call check_sim,reset_rtl,reset_x_tb,$(addprefix -v ,$(CELL_MODELS)) $(addprefix -D,$(DESIGN_DEFINES)) $(DESIGN_FILES) \
	    tb/fakeram_32x46.sv $(RESET_TB),,RESET PASS)
	@echo "reset-x-rtl: $$(grep '^RESET' $(CHECK_DIR)/reset_rtl/sim.log)"

reset-x-netlist: $(FLAVOUR_MODELS)
	@test -n "$(wildcard $(KIT_CELLS)/asap7sc7p5t_*.v)" || { echo "reset-x-netlist: no cell models in $(KIT_CELLS)"; exit 1; }
	$(call check_sim,reset_netlist,reset_x_tb,$(addprefix -v ,$(NETLIST_MODELS)) tb/fakeram_32x46.sv $(CHECK_NETLIST) \
	    $(RESET_TB),-nospecify,RESET PASS)
	@echo "reset-x-netlist: $$(grep '^RESET' $(CHECK_DIR)/reset_netlist/sim.log)"
