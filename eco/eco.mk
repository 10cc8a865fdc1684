# Metal-only and functional ECOs on the routed block
#
# A change is given as ECO_CHANGE, a gate change description in the format
# that flow/eco_change.tcl reads, ECO_PATCHES, the patches that carry it into
# rtl/, tb/, tests/, model/ and doc/, and ECO_DESIGN_JSON, the design file of
# the patched copy. The patches are applied to a copy under build/, which is
# the ECO's source. Nothing here is built unless an ECO target is asked for;
# the failing cases of the ECO scripts (eco-cases) need none of the three.

ECO_BUILD ?= build/dsfec_eco
ECO_CHANGE ?=
ECO_PATCHES ?=
ECO_DESIGN_JSON ?=
ECO_SRC ?= $(ECO_BUILD)/src
ECO_ORIGINALS = $(shell find rtl tb tests model doc -type f -not -name '*.pyc' -not -path '*/__pycache__/*' | sort)

ifneq ($(filter-out eco-cases eco-splice-cases,$(filter eco%,$(MAKECMDGOALS))),)
ifeq ($(ECO_CHANGE),)
$(error eco: give the change description as ECO_CHANGE)
endif
ifeq ($(ECO_PATCHES),)
$(error eco: give the patches of the changed sources as ECO_PATCHES)
endif
ifeq ($(ECO_DESIGN_JSON),)
$(error eco: give the design file of the changed sources as ECO_DESIGN_JSON)
endif
endif

.PHONY: eco-src

eco-src: $(ECO_SRC)/patched.txt

$(ECO_SRC)/inputs.sha256: FORCE
	$(call stamp,$@,$(ECO_ORIGINALS) $(ECO_PATCHES),)

# Each patch must apply exactly, with no offset or fuzz.
$(ECO_SRC)/patched.txt: $(ECO_SRC)/inputs.sha256
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_SRC)/model $(ECO_SRC)/doc
	@mkdir -p $(ECO_SRC)
	@tar -cf - --exclude '*.pyc' --exclude __pycache__ rtl tb tests model doc | tar -xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -F0 < $$patch > $(ECO_SRC)/patch.log 2>&1 \
	        && ! grep -Eq 'offset|fuzz' $(ECO_SRC)/patch.log \
	        || { cat $(ECO_SRC)/patch.log; echo "eco: $$patch does not apply exactly"; exit 1; }; \
	    echo "$$patch: $$(grep -c '^patching' $(ECO_SRC)/patch.log) files"; \
	done | tee $@.new
	@mv $@.new $@

# Whole resynthesis of the changed sources, with the release's script and
# settings. It finds the change (make eco-compare) and is proved equal to
# the ECO's routed netlist (make eco-equiv-synth).
ECO_SYNTH_DIR := $(ECO_BUILD)/resynth
ECO_RESYNTH := $(ECO_SYNTH_DIR)/dsfec.v

.PHONY: eco-synth

eco-synth: $(ECO_RESYNTH)

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SRC)/patched.txt $(MEMORIES) FORCE
	$(call stamp,$@,$(addprefix $(ECO_SRC)/,$(RTL) rtl/files.f) $(CONSTRAINTS) tools/synth.tcl $(MEMORIES),lanes=$(PSYNC_LANES) flavours=$(SYNTH_FLAVOURS) $(TOOL_VERSIONS))

$(ECO_RESYNTH): $(ECO_SYNTH_DIR)/inputs.sha256
	rm -rf $(ECO_SYNTH_DIR)/stages
	$(call synthesize_copy,$(ECO_SRC),$(ECO_SYNTH_DIR),$(call sram_view,liberty),$(FUNC_SDC))
	$(PYTHON) scripts/check_memories.py --list $(MEMORIES) $@
	@echo "netlist: $@"

# Registers and outputs whose next state differs between the release's
# synthesis and the changed sources': the gates that the change must make
ECO_COMPARE := $(ECO_BUILD)/compare/registers.txt

.PHONY: eco-compare

eco-compare: $(ECO_COMPARE)

$(ECO_COMPARE): $(NETLIST) $(ECO_RESYNTH) scripts/eco_compare.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/eco_compare.py --before $(NETLIST) --after $(ECO_RESYNTH) \
	    --liberty $(EQUIV_LIBERTY) --out $@
	@cat $@

# The netlist stage: the release's synthesised netlist with the change
# applied, the ECO's synthesised netlist (files.synth of its sign-off)
ECO_NETLIST_DIR := $(ECO_BUILD)/netlist
ECO_NETLIST := $(ECO_NETLIST_DIR)/dsfec.v

.PHONY: eco-netlist eco-equiv-netlist

eco-netlist: $(ECO_NETLIST)

$(ECO_NETLIST_DIR)/inputs.sha256: $(NETLIST) FORCE
	$(call stamp,$@,$(NETLIST) $(ECO_CHANGE) flow/config.tcl flow/common.tcl flow/eco_change.tcl flow/eco_netlist.tcl $(MEMORIES),$(TOOL_VERSIONS))

$(ECO_NETLIST): $(ECO_NETLIST_DIR)/inputs.sha256
	$(call lay_out,flow/eco_netlist.tcl,$(ECO_NETLIST_DIR),$(LAYOUT_VARIABLES) NETLIST=$(NETLIST) ECO_CHANGE=$(ECO_CHANGE))
	$(PYTHON) scripts/check_memories.py --list $(MEMORIES) $@

# The ECO's synthesised netlist against the changed RTL. ECO_NETLIST_UNDER_TEST
# names another netlist for the check's failing case: the release's own
# synthesised netlist must fail it.
ECO_NETLIST_UNDER_TEST ?= $(ECO_NETLIST)
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))

eco-equiv-netlist: $(ECO_NETLIST) $(ECO_SRC)/patched.txt
	$(MAKE) --no-print-directory eco-prove-equal EQUIV_RTL="$(ECO_RTL)" EQUIV_WORK=$(ECO_BUILD)/equiv_netlist \
	    EQUIV_NETLIST=$(ECO_NETLIST_UNDER_TEST) EQUIV_STAGES=$(SYNTH_DIR)/stages

.PHONY: eco-prove-equal

eco-prove-equal:
	$(call prove_equal,$(EQUIV_WORK),$(EQUIV_NETLIST),$(EQUIV_STAGES),$(EQUIV_LIBERTY))

# The ECO on the routed block after hold repair, in four steps: the spare
# map, the change on the spares with its scan link, the routing of the new
# connections in a session of their own spliced back in, and the checks,
# extraction and timing of the spliced layout. The start is named by its own
# folder, since FINAL_DIR is the ECO's own in the rules below.
ECO_START_DIR := $(BUILD)/hold_repair
ECO_DIR := $(ECO_BUILD)/eco
ECO_DB := $(ECO_DIR)/final.odb
ECO_SPARE_MAP := $(ECO_DIR)/spare_map.txt
ECO_PATCHED := $(ECO_DIR)/patched.def
ECO_ROUTE_DIR := $(ECO_DIR)/route
ECO_SPLICED := $(ECO_ROUTE_DIR)/spliced.def
ECO_CHAINS := $(ECO_DIR)/scan_chains.txt
ECO_TAKEN := $(ECO_DIR)/spares_taken.txt
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

.PHONY: eco eco-map

eco: $(ECO_DB)

eco-map: $(ECO_SPARE_MAP)

$(ECO_SPARE_MAP): $(ECO_START_DIR)/final.def $(ECO_CHANGE) scripts/spares.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/spares.py map --def $(ECO_START_DIR)/final.def --platform $(FLOW_HOME)/platforms/asap7 \
	    --change $(ECO_CHANGE) --map $@ --out $(ECO_DIR)/spare_map.rst

$(ECO_DIR)/inputs.sha256: $(ECO_START_DIR)/final.odb $(ECO_SPARE_MAP) FORCE
	$(call stamp,$@,$(ECO_START_DIR)/final.odb $(GLOBAL_DIR)/scan_chains.txt $(ECO_SPARE_MAP) $(FLOW_COMMON) \
	    flow/eco.tcl flow/eco_change.tcl $(ECO_CHANGE),$(TOOL_VERSIONS))

$(ECO_PATCHED): $(ECO_DIR)/inputs.sha256
	$(call lay_out,flow/eco.tcl,$(ECO_DIR),$(LAYOUT_VARIABLES) START_DB=$(ECO_START_DIR)/final.odb \
	    START_CHAINS=$(GLOBAL_DIR)/scan_chains.txt SPARE_MAP=$(ECO_SPARE_MAP) ECO_CHANGE=$(ECO_CHANGE))

$(ECO_ROUTE_DIR)/inputs.sha256: $(ECO_PATCHED) FORCE
	$(call stamp,$@,$(ECO_PATCHED) $(ECO_DIR)/route_nets.txt flow/config.tcl flow/common.tcl flow/eco_route.tcl \
	    flow/eco_route_check.tcl scripts/eco_splice.py $(LAYOUT_HOOKS) tools/eco_hooks.tcl,$(TOOL_VERSIONS))

$(ECO_SPLICED): $(ECO_ROUTE_DIR)/inputs.sha256
	$(call lay_out,flow/eco_route.tcl,$(ECO_ROUTE_DIR),$(LAYOUT_VARIABLES) ECO_HOOKS=tools/eco_hooks.tcl \
	    PATCHED_DEF=$(ECO_PATCHED) ROUTE_NETS=$(ECO_DIR)/route_nets.txt OUT_DEF=$(ECO_ROUTE_DIR)/routed.def)
	$(PYTHON) scripts/eco_splice.py --patched $(ECO_PATCHED) --routed $(ECO_ROUTE_DIR)/routed.def \
	    --nets $(ECO_DIR)/route_nets.txt --lef $(TECH_LEF) --out $@ > $(ECO_ROUTE_DIR)/splice.log 2>&1 \
	    || { tail -n 20 $(ECO_ROUTE_DIR)/splice.log; rm -f $@; exit 1; }
	@grep -E '^eco_splice: ([0-9]+ nets spliced|PASS)' $(ECO_ROUTE_DIR)/splice.log
	@mkdir -p $(ECO_ROUTE_DIR)/check
	$(call lay_out,flow/eco_route_check.tcl,$(ECO_ROUTE_DIR)/check,$(LAYOUT_VARIABLES) SPLICED_DEF=$@)

$(ECO_DB): $(ECO_SPLICED) flow/eco_final.tcl $(REPORT_SCRIPT)
	$(call lay_out,flow/eco_final.tcl,$(ECO_DIR),$(LAYOUT_VARIABLES) SHIFT_SDC=$(SHIFT_SDC) ROUTED_DEF=$(ECO_SPLICED) \
	    SPARES_TAKEN=$(ECO_TAKEN))

# The rest of the flow on the ECO's layout: the release's rules, with the
# final stage, the views, the equivalence check and the benches taken from
# the ECO and its patched copy
ECO_VIEWS_DIR := $(ECO_BUILD)-views
ECO_MAKE = $(MAKE) --no-print-directory FINAL_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) DESIGN_JSON=$(ECO_DESIGN_JSON) \
    EQUIV_RTL="$(ECO_RTL)" EQUIV_FINAL_DIR=$(ECO_BUILD)/equiv_final CHECK_DIR=build/checks-eco \
    SCAN_CHAIN_LIST=$(ECO_CHAINS) SPARES_TAKEN=$(ECO_TAKEN) \
    SCAN_TB=$(ECO_SRC)/tests/scan/scan_flush_tb.sv RESET_TB=$(ECO_SRC)/tests/reset/reset_x_tb.sv

.PHONY: eco-final eco-checks eco-views

eco-final: $(ECO_DB) $(ECO_SRC)/patched.txt
	$(ECO_MAKE) final

eco-checks: eco-final $(ECO_NETLIST)
	$(MAKE) --no-print-directory eco-equiv-netlist eco-equiv-routed
	$(ECO_MAKE) scan-flush reset-x targets CHECK_NETLIST=$(ECO_DIR)/final.v CHECK_DEF=$(ECO_DIR)/final.def
	$(ECO_MAKE) spares-check SPARES_DEF=$(ECO_DIR)/final.def
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_DIR)/final.def --record $(FLOORPLAN_DIR)/floorplan.txt \
	    --config flow/config.tcl --platform $(FLOW_HOME)/platforms/asap7 --taken $(ECO_TAKEN) --chains $(ECO_CHAINS)
	$(MAKE) --no-print-directory mask-list

eco-views: eco-final
	$(ECO_MAKE) views

# Copies the ECO's views just built over those committed in ECO_VIEWS
ECO_VIEWS ?= views/eco

.PHONY: eco-update-views

eco-update-views: eco-final
	@mkdir -p $(ECO_VIEWS)
	$(ECO_MAKE) update-views COMMITTED_VIEWS_DIR=$(ECO_VIEWS)

# The taken spares and the new wiring, for the run record
ECO_PICTURE := $(ECO_DIR)/eco_spares.png

.PHONY: eco-picture

eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_DB) flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_FILE=$@ PICTURE_TAKEN=$(ECO_TAKEN) \
	    PICTURE_NETS=$(ECO_DIR)/route_nets.txt SRAM_LEF=$(call sram_view,lef) openroad -exit -no_splash \
	    -threads $(THREADS) flow/eco_picture.tcl > $(ECO_DIR)/eco_picture.log 2>&1 \
	    || { tail -n 20 $(ECO_DIR)/eco_picture.log; exit 1; }
	@echo "picture: $@"

# The ECO's routed netlist against the whole resynthesis of the changed sources
.PHONY: eco-equiv-synth

eco-equiv-synth: $(ECO_RESYNTH)
	@test -s $(ECO_DIR)/final.v || { echo "eco-equiv-synth: no $(ECO_DIR)/final.v, which make eco builds"; exit 1; }
	$(call prove_netlists,$(ECO_BUILD)/equiv_synth,$(ECO_RESYNTH),$(ECO_DIR)/final.v,$(EQUIV_LIBERTY))

# The unit benches on the patched copy
ECO_SIM_DIR := build/sim-eco

.PHONY: eco-unit eco-cases eco-splice-cases

eco-unit: $(ECO_SRC)/patched.txt
	$(MAKE) --no-print-directory unit UNIT_SRC=$(ECO_SRC) SIM_DIR=$(ECO_SIM_DIR)

# Failing cases of the splice, the spliced layout's check and the mask list
SPLICE_CASES_DIR := tests/cases/eco_splice
SPLICE_CASE_LOGS := build/checks/eco_splice
SPLICE_FAULT_CASES := $(filter-out $(SPLICE_CASES_DIR)/good.def $(SPLICE_CASES_DIR)/patched.def,$(wildcard $(SPLICE_CASES_DIR)/*.def))
SPLICE_RUN = $(PYTHON) scripts/eco_splice.py --patched $(SPLICE_CASES_DIR)/patched.def --nets $(SPLICE_CASES_DIR)/route_nets.txt \
    --lef $(TECH_LEF)

eco-splice-cases:
	@mkdir -p $(SPLICE_CASE_LOGS)
	@test -n "$(SPLICE_FAULT_CASES)" || { echo "eco-splice-cases: no failing cases in $(SPLICE_CASES_DIR)"; exit 1; }
	@$(SPLICE_RUN) --routed $(SPLICE_CASES_DIR)/good.def --out $(SPLICE_CASE_LOGS)/good_out.def > $(SPLICE_CASE_LOGS)/good.log 2>&1 \
	    || { cat $(SPLICE_CASE_LOGS)/good.log; echo "eco-splice-cases: good.def fails, which must pass"; exit 1; }
	@for case in $(SPLICE_FAULT_CASES); do \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    name=$$(basename $$case .def); log=$(SPLICE_CASE_LOGS)/$$name.log; \
	    test -n "$$expected" || { echo "eco-splice-cases: $$case has no expect line"; exit 1; }; \
	    if $(SPLICE_RUN) --routed $$case --out $(SPLICE_CASE_LOGS)/$${name}_out.def > $$log 2>&1; then \
	        cat $$log; echo "eco-splice-cases: $$case passes, which must fail"; exit 1; fi; \
	    grep -qF -- "FAIL $$expected" $$log || { cat $$log; echo "eco-splice-cases: $$case fails without '$$expected'"; exit 1; }; \
	    echo "eco-splice-cases: $$name fails: $$expected"; \
	done
	@mkdir -p $(SPLICE_CASE_LOGS)/check
	@if env STAGE_DIR=$(SPLICE_CASE_LOGS)/check LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_VARIABLES) SPLICED_DEF=$(SPLICE_CASES_DIR)/patched.def \
	    $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) flow/eco_route_check.tcl > $(SPLICE_CASE_LOGS)/check/stdout.txt 2>&1; then \
	    echo "eco-splice-cases: the layout check passes the open patched.def, which must fail"; exit 1; fi
	@grep -q 'opens or dead ends' $(SPLICE_CASE_LOGS)/check/stdout.txt \
	    || { tail -n 5 $(SPLICE_CASE_LOGS)/check/stdout.txt; echo "eco-splice-cases: the layout check failed for another reason"; exit 1; }
	@echo "eco-splice-cases: good.def passes, $(words $(SPLICE_FAULT_CASES)) cases fail as expected, the layout check fails on patched.def"

eco-cases: eco-splice-cases mask-list-same mask-list-case

# The ECO's routed netlist against its synthesised netlist, the netlist
# stage's output, which make eco-equiv-netlist proves equal to the changed
# RTL. ECO_ROUTED_UNDER_TEST names another routed netlist for the failing
# case: the release's own routed netlist must fail.
.PHONY: eco-equiv-routed

ECO_ROUTED_UNDER_TEST ?= $(ECO_DIR)/final.v

eco-equiv-routed: $(ECO_NETLIST)
	@test -s $(ECO_ROUTED_UNDER_TEST) || { echo "eco-equiv-routed: no $(ECO_ROUTED_UNDER_TEST), which make eco builds"; exit 1; }
	$(call prove_netlists,$(ECO_BUILD)/equiv_routed,$(ECO_NETLIST),$(ECO_ROUTED_UNDER_TEST),$(EQUIV_LIBERTY))

# The ECO's routed netlist straight against the changed RTL. It ends
# undecided (exit 2) on release 1.4, since the checker paired no register
# of the RTL with the spare flop that held sfc_run, so it is not part of
# eco-checks; eco-equiv-netlist and eco-equiv-routed prove the two steps.
.PHONY: eco-equiv-direct

eco-equiv-direct: eco-final
	$(ECO_MAKE) equiv-final
