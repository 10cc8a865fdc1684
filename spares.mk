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

.PHONY: spares-view spares-check spares-distances spares-trial port-buffers-check spares-check-cases \
    port-buffers-check-cases

# $(call need_def,DEF)
define need_def
	@test -s $1 || { echo "spares: no $1, which make final builds"; exit 1; }
endef

spares-view: $(SPARES_VIEW)

$(SPARES_VIEW): scripts/spares.py $(wildcard $(SPARES_DEF))
	$(call need_def,$(SPARES_DEF))
	$(PYTHON) scripts/spares.py list --def $(SPARES_DEF) --out $@

spares-check:
	$(call need_def,$(SPARES_DEF))
	$(PYTHON) scripts/spares.py check --def $(SPARES_DEF) --platform $(ASAP7_PLATFORM)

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

# Failing cases of both checks. good.def must pass. Every other case must
# fail, and print the fault that its "# expect:" line gives, so that a case
# failing for another reason (an unreadable file, say) is caught too.
SPARE_CASES_DIR := tests/cases/spares
SPARE_CASE_LOGS ?= build/checks/spare_cases
SPARE_FAULT_CASES := $(filter-out $(SPARE_CASES_DIR)/good.def $(SPARE_CASES_DIR)/port_%,$(wildcard $(SPARE_CASES_DIR)/*.def))
PORT_BUFFER_FAULT_CASES := $(wildcard $(SPARE_CASES_DIR)/port_*.def)

# $(call failing_cases,NAME,COMMAND,CASES)
define failing_cases
	@mkdir -p $(SPARE_CASE_LOGS)
	@test -n "$3" || { echo "$1: no failing cases in $(SPARE_CASES_DIR)"; exit 1; }
	@$2 --def $(SPARE_CASES_DIR)/good.def > $(SPARE_CASE_LOGS)/$1_good.log 2>&1 \
	    || { cat $(SPARE_CASE_LOGS)/$1_good.log; echo "$1: good.def fails, which must pass"; exit 1; }
	@for case in $3; do \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    log=$(SPARE_CASE_LOGS)/$1_$$(basename $$case .def).log; \
	    test -n "$$expected" || { echo "$1: $$case has no expect line"; exit 1; }; \
	    if $2 --def $$case > $$log 2>&1; then cat $$log; echo "$1: $$case passes, which must fail"; exit 1; fi; \
	    grep -qF -- "FAIL $$expected" $$log || { cat $$log; echo "$1: $$case fails without '$$expected'"; exit 1; }; \
	    echo "$1: $$(basename $$case) fails: $$expected"; \
	done
	@echo "$1: good.def passes and $(words $3) cases fail as expected"
endef

spares-check-cases:
	$(call failing_cases,spares,$(PYTHON) scripts/spares.py check --platform $(ASAP7_PLATFORM),$(SPARE_FAULT_CASES))

port-buffers-check-cases:
	$(call failing_cases,port_buffers,$(PYTHON) scripts/check_port_buffers.py --platform $(ASAP7_PLATFORM),$(PORT_BUFFER_FAULT_CASES))
