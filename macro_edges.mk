# Macro clock-pin edges against enabled cycles in the workload, on a routed netlist
MACRO_EDGES_NETLIST ?= $(FINAL_DIR)/final.v
MACRO_EDGES_MONITOR := tests/power/macro_edges_monitor.sv
MACRO_EDGES_RUN = $(shell $(PYTHON) -c 'import json; print(*[r for r in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"] if "+test=workload" in r.split()])')
MACRO_EDGES_BENCH = $(shell $(PYTHON) -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["bench"]["files"])')

# $(call macro_edges_sim,NAME,NETLIST,PASS_LINE)
define macro_edges_sim
	@test -s $2 || { echo "$1: no netlist $2"; exit 1; }
	@test -n "$(wildcard $(KIT_CELLS)/asap7sc7p5t_*.v)" || { echo "$1: no cell models in $(KIT_CELLS)"; exit 1; }
	@test "$(words $(MACRO_EDGES_RUN))" -gt 0 || { echo "$1: no workload run in $(DESIGN_JSON)"; exit 1; }
	$(call check_sim,$1,dsfec_tb,$(NETLIST_SIM_FILES) tb/fakeram_32x46.sv $2 $(MACRO_EDGES_BENCH) $(MACRO_EDGES_MONITOR) \
	    $(MACRO_EDGES_RUN) +period_ns=$(BENCH_PERIOD),$(NETLIST_SIM_OPTIONS) $(call sim_second_top,macro_edges_monitor),$3)
	@grep -E '^(macro |MACRO EDGES)' $(CHECK_DIR)/$1/sim.log
endef

.PHONY: macro-edges macro-edges-rtl macro-edges-case macro-gate-stuck-cases

macro-edges: $(FLAVOUR_MODELS)
	$(call macro_edges_sim,macro_edges,$(MACRO_EDGES_NETLIST),MACRO EDGES PASS)

# The same count on the RTL, where the macros keep their hierarchical names
macro-edges-rtl: $(CELL_MODEL_LVT)
	$(call check_sim,macro_edges_rtl,dsfec_tb,$(RTL_SIM_FILES) tb/fakeram_32x46.sv $(DESIGN_FILES) $(MACRO_EDGES_BENCH) \
	    $(MACRO_EDGES_MONITOR) $(MACRO_EDGES_RUN) +period_ns=$(BENCH_PERIOD),$(call sim_define,MACRO_EDGES_RTL) \
	    $(call sim_second_top,macro_edges_monitor),MACRO EDGES PASS)
	@grep -E '^(macro |MACRO EDGES)' $(CHECK_DIR)/macro_edges_rtl/sim.log

# The same netlist with one macro gate's enable tied high. The bench still
# passes, because the memory model counts only enabled accesses, so the edge
# count must fail on that macro alone.
MACRO_EDGES_CASE_PLACE ?= u_dl[0].lo
MACRO_GATE_MATCH ?= u_delay_line.$(MACRO_EDGES_CASE_PLACE).
MACRO_EDGES_STUCK := $(CHECK_DIR)/macro_edges_case/stuck_enable.v

macro-edges-case: $(FLAVOUR_MODELS)
	@mkdir -p $(dir $(MACRO_EDGES_STUCK))
	$(PYTHON) scripts/macro_gate_stuck.py --netlist $(MACRO_EDGES_NETLIST) --match '$(MACRO_GATE_MATCH)' \
	    --out $(MACRO_EDGES_STUCK)
	$(call macro_edges_sim,macro_edges_case,$(MACRO_EDGES_STUCK),BENCH PASS)
	@grep -q '^MACRO EDGES FAIL: 1 of 8 macros' $(CHECK_DIR)/macro_edges_case/sim.log \
	    && grep -qF 'macro $(MACRO_EDGES_CASE_PLACE): ' $(CHECK_DIR)/macro_edges_case/sim.log \
	    && grep -F 'macro $(MACRO_EDGES_CASE_PLACE): ' $(CHECK_DIR)/macro_edges_case/sim.log | grep -q ', differ$$' \
	    || { echo "macro-edges-case: FAIL, the stuck enable of $(MACRO_EDGES_CASE_PLACE) was not caught alone"; exit 1; }
	@echo "macro-edges-case: the stuck enable of $(MACRO_EDGES_CASE_PLACE) was caught"

# The stuck-enable script on mock netlists: one gate, none and two
MACRO_GATE_CASES := tests/cases/macro_edges
MACRO_GATE_CASES_DIR := $(CHECK_DIR)/macro_gate_cases

macro-gate-stuck-cases:
	@rm -rf $(MACRO_GATE_CASES_DIR) && mkdir -p $(MACRO_GATE_CASES_DIR)
	$(PYTHON) scripts/macro_gate_stuck.py --netlist $(MACRO_GATE_CASES)/one_gate.v --match 'u_delay_line.u_dl[0].lo.' \
	    --out $(MACRO_GATE_CASES_DIR)/one_gate.v
	cmp $(MACRO_GATE_CASES_DIR)/one_gate.v $(MACRO_GATE_CASES)/one_gate_stuck.v
	@for case in no_gate two_gates; do \
	    $(PYTHON) scripts/macro_gate_stuck.py --netlist $(MACRO_GATE_CASES)/$$case.v --match 'u_delay_line.u_dl[0].lo.' \
	        --out $(MACRO_GATE_CASES_DIR)/$$case.v > $(MACRO_GATE_CASES_DIR)/$$case.log 2>&1; status=$$?; \
	    expect=$$(sed -n 's|^// expect: ||p' $(MACRO_GATE_CASES)/$$case.v); \
	    if [ $$status -eq 1 ] && [ -n "$$expect" ] && grep -qF "$$expect" $(MACRO_GATE_CASES_DIR)/$$case.log \
	        && [ ! -e $(MACRO_GATE_CASES_DIR)/$$case.v ]; then \
	        echo "$$case: refused as expected"; \
	    else \
	        cat $(MACRO_GATE_CASES_DIR)/$$case.log; echo "$$case: wanted exit 1 with '$$expect', got $$status"; exit 1; \
	    fi; \
	done
