# Spare cells and port buffers of the routed block
# Every rule reads a DEF as it stands and starts no layout stage; make final
# builds the routed block. SPARES_DEF and PORT_BUFFER_DEF name another DEF,
# such as the placed one.

BUILD ?= build/dsfec
FINAL_DIR ?= $(BUILD)/hold_repair
VIEWS_DIR ?= $(BUILD)-views
PYTHON ?= python3
ASAP7_PLATFORM := $(FLOW_HOME)/platforms/asap7

SPARES_DEF ?= $(FINAL_DIR)/final.def
PORT_BUFFER_DEF ?= $(FINAL_DIR)/final.def
SPARES_VIEW := $(VIEWS_DIR)/dsfec_spares.csv
SPARES_DISTANCES := $(VIEWS_DIR)/dsfec_spares_distances.csv
SPARES_TRIAL := $(VIEWS_DIR)/dsfec_spares_trial.rst
PORT_BUFFER_TABLE := $(VIEWS_DIR)/dsfec_port_buffers.csv
# Release 1.2's gate change, mapped onto the spares as a trial
SPARES_CHANGE ?= tests/cases/eco_change_1_2.tcl
# List of the spares that an ECO took, for a DEF of that ECO. The layout
# checks read the same variable from the environment.
SPARES_TAKEN ?=
SPARES_TAKEN_OPTION = $(if $(SPARES_TAKEN),--taken $(SPARES_TAKEN))

.PHONY: spares-view spares-check spares-distances spares-trial port-buffers-check spares-check-cases \
    port-buffers-check-cases

# $(call need_def,DEF)
define need_def
	@test -s $1 || { echo "spares: no $1, which make final builds"; exit 1; }
endef

spares-view: $(SPARES_VIEW)

$(SPARES_VIEW): scripts/spares.py $(wildcard $(SPARES_DEF)) $(SPARES_TAKEN)
	$(call need_def,$(SPARES_DEF))
	$(PYTHON) scripts/spares.py list --def $(SPARES_DEF) $(SPARES_TAKEN_OPTION) --out $@

spares-check:
	$(call need_def,$(SPARES_DEF))
	$(PYTHON) scripts/spares.py check --def $(SPARES_DEF) --platform $(ASAP7_PLATFORM) $(SPARES_TAKEN_OPTION)

spares-distances:
	$(call need_def,$(SPARES_DEF))
	$(PYTHON) scripts/spares.py distances --def $(SPARES_DEF) --platform $(ASAP7_PLATFORM) --out $(SPARES_DISTANCES)

spares-trial:
	$(call need_def,$(SPARES_DEF))
	$(PYTHON) scripts/spares.py trial --def $(SPARES_DEF) --platform $(ASAP7_PLATFORM) --change $(SPARES_CHANGE) \
	    --out $(SPARES_TRIAL)

port-buffers-check:
	$(call need_def,$(PORT_BUFFER_DEF))
	$(PYTHON) scripts/check_port_buffers.py --def $(PORT_BUFFER_DEF) --platform $(ASAP7_PLATFORM) --out $(PORT_BUFFER_TABLE)

# Failing cases of both checks. good.def, and for the spare check every
# good_*.def, must pass. Every other case must fail, and print the fault
# that its "# expect:" line gives, so that a case failing for another reason
# (an unreadable file, say) is caught too. A case with a list of spares
# taken beside it (case.taken) is checked with that list.
SPARE_CASES_DIR := tests/cases/spares
SPARE_CASE_LOGS ?= build/checks/spare_cases
SPARE_GOOD_CASES := $(SPARE_CASES_DIR)/good.def $(wildcard $(SPARE_CASES_DIR)/good_*.def)
SPARE_FAULT_CASES := $(filter-out $(SPARE_GOOD_CASES) $(SPARE_CASES_DIR)/port_%,$(wildcard $(SPARE_CASES_DIR)/*.def))
PORT_BUFFER_FAULT_CASES := $(wildcard $(SPARE_CASES_DIR)/port_*.def)

# $(call failing_cases,NAME,COMMAND,CASES,PASSING)
define failing_cases
	@mkdir -p $(SPARE_CASE_LOGS)
	@test -n "$3" || { echo "$1: no failing cases in $(SPARE_CASES_DIR)"; exit 1; }
	@for case in $4; do \
	    taken=$${case%.def}.taken; options=$$(test -f $$taken && echo "--taken $$taken"); \
	    log=$(SPARE_CASE_LOGS)/$1_$$(basename $$case .def).log; \
	    $2 --def $$case $$options > $$log 2>&1 \
	        || { cat $$log; echo "$1: $$case fails, which must pass"; exit 1; }; \
	done
	@for case in $3; do \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    taken=$${case%.def}.taken; options=$$(test -f $$taken && echo "--taken $$taken"); \
	    log=$(SPARE_CASE_LOGS)/$1_$$(basename $$case .def).log; \
	    test -n "$$expected" || { echo "$1: $$case has no expect line"; exit 1; }; \
	    if $2 --def $$case $$options > $$log 2>&1; then cat $$log; echo "$1: $$case passes, which must fail"; exit 1; fi; \
	    grep -qF -- "FAIL $$expected" $$log || { cat $$log; echo "$1: $$case fails without '$$expected'"; exit 1; }; \
	    echo "$1: $$(basename $$case) fails: $$expected"; \
	done
	@echo "$1: $(words $4) passing and $(words $3) failing cases as expected"
endef

spares-check-cases:
	$(call failing_cases,spares,$(PYTHON) scripts/spares.py check --platform $(ASAP7_PLATFORM),$(SPARE_FAULT_CASES),$(SPARE_GOOD_CASES))

port-buffers-check-cases:
	$(call failing_cases,port_buffers,$(PYTHON) scripts/check_port_buffers.py --platform $(ASAP7_PLATFORM),$(PORT_BUFFER_FAULT_CASES),$(SPARE_CASES_DIR)/good.def)

# Failing cases of the chain checks: lists of spares taken, each read with
# the release's own layout, netlist and chain list, which hold no taken
# flop. Each check must pass without a list and fail on every case with the
# fault that its "# expect:" line gives.
CHAIN_CASES := $(wildcard $(SPARE_CASES_DIR)/chain_*.taken)
CHAIN_NETLIST ?= $(FINAL_DIR)/final.v
CHAIN_LIST ?= $(BUILD)/global/scan_chains.txt
CHAIN_FLOORPLAN_RECORD ?= $(BUILD)/floorplan/floorplan.txt

# $(call taken_cases,NAME,COMMAND)
define taken_cases
	@mkdir -p $(SPARE_CASE_LOGS)
	@test -n "$(CHAIN_CASES)" || { echo "$1: no chain cases in $(SPARE_CASES_DIR)"; exit 1; }
	@$2 > $(SPARE_CASE_LOGS)/$1_free.log 2>&1 \
	    || { cat $(SPARE_CASE_LOGS)/$1_free.log; echo "$1: fails without a list of spares taken, which must pass"; exit 1; }
	@for case in $(CHAIN_CASES); do \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    log=$(SPARE_CASE_LOGS)/$1_$$(basename $$case .taken).log; \
	    test -n "$$expected" || { echo "$1: $$case has no expect line"; exit 1; }; \
	    if $2 --taken $$case > $$log 2>&1; then cat $$log; echo "$1: $$case passes, which must fail"; exit 1; fi; \
	    grep -qF -- "$$expected" $$log || { cat $$log; echo "$1: $$case fails without '$$expected'"; exit 1; }; \
	    echo "$1: $$(basename $$case) fails: $$expected"; \
	done
	@echo "$1: passes without a list and fails on $(words $(CHAIN_CASES)) cases as expected"
endef

.PHONY: spares-chain-cases

spares-chain-cases:
	$(call need_def,$(SPARES_DEF))
	$(call taken_cases,check_floorplan,$(PYTHON) scripts/check_floorplan.py --def $(SPARES_DEF) \
	    --record $(CHAIN_FLOORPLAN_RECORD) --config flow/config.tcl --platform $(ASAP7_PLATFORM))
	$(call taken_cases,scan_chains,$(PYTHON) scripts/scan_chains.py --netlist $(CHAIN_NETLIST) --chains $(CHAIN_LIST) \
	    --platform $(ASAP7_PLATFORM) --out $(SPARE_CASE_LOGS)/scan_chains_table.txt)
