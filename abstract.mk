# Release 1.3's abstract, which this base keeps
# The floorplan places every pin from release 1.3's pin list, and
# scripts/check_abstract.py holds a LEF or a layout's DEF to an extract of
# release 1.3's LEF: outline, pins and M7 obstructions.

BUILD ?= build/dsfec
PYTHON ?= python3
ABSTRACT_COMMIT := 4241579
ABSTRACT_PINS := flow/pins_1_3.csv
ABSTRACT_REFERENCE := flow/abstract_1_3.lef
ABSTRACT_LEF ?= views/dsfec.lef
ABSTRACT_DEF ?= $(BUILD)/place/placed.def
ABSTRACT_CASES := tests/cases/abstract
ABSTRACT_WORK ?= build/checks/abstract
CHECK_ABSTRACT = $(PYTHON) scripts/check_abstract.py --reference $(ABSTRACT_REFERENCE)

# The floorplan reads the pin list, so it joins the stages' content stamps.
# This holds only where the file is included after FLOW_COMMON is set.
FLOW_COMMON += $(ABSTRACT_PINS)

.PHONY: check-abstract check-abstract-def abstract-cases abstract-reference abstract-floorplan-case

check-abstract:
	$(CHECK_ABSTRACT) --lef $(ABSTRACT_LEF)

check-abstract-def:
	@test -s $(ABSTRACT_DEF) || { echo "abstract: no $(ABSTRACT_DEF), which make place builds"; exit 1; }
	$(CHECK_ABSTRACT) --def $(ABSTRACT_DEF)

# $(call abstract_fails,OPTION,FILE,CASE)
# The check must fail on FILE and print every "# expect:" line of CASE.
define abstract_fails
	@log=$(ABSTRACT_WORK)/$(notdir $3).log; \
	    grep -q '^# expect: ' $3 || { echo "abstract: $3 has no expect line"; exit 1; }; \
	    if $(CHECK_ABSTRACT) $1 $2 > $$log 2>&1; then cat $$log; echo "abstract: $3 passes, which must fail"; exit 1; fi; \
	    sed -n 's/^# expect: //p' $3 | while read -r expected; do \
	        grep -qF -- "$$expected" $$log || { cat $$log; echo "abstract: $3 fails without '$$expected'"; exit 1; }; \
	        echo "abstract: $(notdir $3) fails: $$expected"; \
	    done
endef

# The moved pins are patches on the two passing cases, so that each fails
# for its patch alone. patch refuses an output path through a symbolic
# link, hence the real path.
abstract-cases:
	@rm -rf $(ABSTRACT_WORK) && mkdir -p $(ABSTRACT_WORK)
	@work=$$(realpath $(ABSTRACT_WORK)); \
	    patch -s -o $$work/moved_pin.lef $(ABSTRACT_REFERENCE) < $(ABSTRACT_CASES)/moved_pin.patch \
	    && patch -s -o $$work/moved_pin.def $(ABSTRACT_CASES)/pins_1_3.def < $(ABSTRACT_CASES)/moved_pin_def.patch
	$(CHECK_ABSTRACT) --lef $(ABSTRACT_REFERENCE)
	$(CHECK_ABSTRACT) --def $(ABSTRACT_CASES)/pins_1_3.def
	$(call abstract_fails,--lef,$(ABSTRACT_WORK)/moved_pin.lef,$(ABSTRACT_CASES)/moved_pin.patch)
	$(call abstract_fails,--def,$(ABSTRACT_WORK)/moved_pin.def,$(ABSTRACT_CASES)/moved_pin_def.patch)
	$(call abstract_fails,--lef,$(ABSTRACT_CASES)/no_m7.lef,$(ABSTRACT_CASES)/no_m7.lef)
	$(call abstract_fails,--lef,$(ABSTRACT_CASES)/polygon_pin.lef,$(ABSTRACT_CASES)/polygon_pin.lef)
	@if $(CHECK_ABSTRACT) --lef $(ABSTRACT_WORK)/absent.lef > $(ABSTRACT_WORK)/absent.log 2>&1; then \
	    cat $(ABSTRACT_WORK)/absent.log; echo "abstract: a missing LEF passes, which must fail"; exit 1; fi
	@grep -qF "No such file" $(ABSTRACT_WORK)/absent.log || { cat $(ABSTRACT_WORK)/absent.log; exit 1; }
	@echo "abstract: a missing LEF fails: $$(cat $(ABSTRACT_WORK)/absent.log)"
	@echo "abstract: 2 passing and 5 failing cases as expected"

# Both references again, the extract from release 1.3's LEF as committed and
# the pin list from release 1.3's routed DEF, given as ABSTRACT_BASE_DEF
abstract-reference:
	@test -s "$(ABSTRACT_BASE_DEF)" || { echo "abstract: give release 1.3's routed DEF as ABSTRACT_BASE_DEF"; exit 1; }
	@mkdir -p $(ABSTRACT_WORK)
	git show $(ABSTRACT_COMMIT):views/dsfec.lef > $(ABSTRACT_WORK)/dsfec_1_3.lef
	$(PYTHON) scripts/check_abstract.py --extract $(ABSTRACT_WORK)/dsfec_1_3.lef \
	    --source "views/dsfec.lef of commit $(ABSTRACT_COMMIT)" --out $(ABSTRACT_REFERENCE)
	$(PYTHON) scripts/pin_order.py --def $(ABSTRACT_BASE_DEF) \
	    --source "release 1.3's routed DEF (commit $(ABSTRACT_COMMIT))" --out $(ABSTRACT_PINS)

# The floorplan's own stop on a pin that does not land where its list puts
# it, run on the synthesized netlist
ABSTRACT_FLOORPLAN_CASE := $(ABSTRACT_CASES)/pins_off_track.csv

abstract-floorplan-case: $(NETLIST)
	@rm -rf $(ABSTRACT_WORK)/floorplan && mkdir -p $(ABSTRACT_WORK)/floorplan
	-$(call lay_out,flow/floorplan.tcl,$(ABSTRACT_WORK)/floorplan,$(LAYOUT_VARIABLES) NETLIST=$(NETLIST) PIN_LIST=$(ABSTRACT_FLOORPLAN_CASE))
	@test ! -e $(ABSTRACT_WORK)/floorplan/floorplan.odb \
	    || { echo "abstract: the floorplan passes $(ABSTRACT_FLOORPLAN_CASE), which must fail"; exit 1; }
	@expected=$$(sed -n 's/^# expect: //p' $(ABSTRACT_FLOORPLAN_CASE)); \
	    grep -qF -- "$$expected" $(ABSTRACT_WORK)/floorplan/stdout.txt \
	    || { tail -n 5 $(ABSTRACT_WORK)/floorplan/stdout.txt; echo "abstract: the floorplan fails without '$$expected'"; exit 1; }; \
	    echo "abstract: the floorplan stops on $(notdir $(ABSTRACT_FLOORPLAN_CASE)): $$expected"
