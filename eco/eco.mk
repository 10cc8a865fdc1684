# Functional ECOs on the routed block
#
# A change is given as ECO_CHANGE, a gate change description in the format
# that flow/eco_change.tcl reads, and ECO_SRC, a folder that holds the
# changed rtl/, tb/, tests/ and model/. Nothing here is built unless an ECO
# target is asked for.

ECO_BUILD ?= build/dsfec_eco
ECO_CHANGE ?=
ECO_SRC ?=

ifneq ($(filter eco%,$(MAKECMDGOALS)),)
ifeq ($(ECO_CHANGE),)
$(error eco: give the change description as ECO_CHANGE)
endif
ifeq ($(ECO_SRC),)
$(error eco: give the folder of the changed sources as ECO_SRC)
endif
endif

# Whole resynthesis of the changed sources, with the release's script and
# settings. It finds the change (make eco-compare) and is proved equal to
# the ECO's routed netlist (make eco-equiv-synth).
ECO_SYNTH_DIR := $(ECO_BUILD)/resynth
ECO_RESYNTH := $(ECO_SYNTH_DIR)/dsfec.v

.PHONY: eco-synth

eco-synth: $(ECO_RESYNTH)

$(ECO_SYNTH_DIR)/inputs.sha256: $(MEMORIES) FORCE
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

eco-equiv-netlist: $(ECO_NETLIST)
	$(MAKE) --no-print-directory eco-prove-equal EQUIV_RTL="$(ECO_RTL)" EQUIV_WORK=$(ECO_BUILD)/equiv_netlist \
	    EQUIV_NETLIST=$(ECO_NETLIST_UNDER_TEST) EQUIV_STAGES=$(SYNTH_DIR)/stages

.PHONY: eco-prove-equal

eco-prove-equal:
	$(call prove_equal,$(EQUIV_WORK),$(EQUIV_NETLIST),$(EQUIV_STAGES),$(EQUIV_LIBERTY))

# The ECO stage on the routed block after hold repair. The start is named by
# its own folder, since FINAL_DIR is the ECO's own in the rules below.
ECO_START_DIR := $(BUILD)/hold_repair
ECO_DIR := $(ECO_BUILD)/eco
ECO_DB := $(ECO_DIR)/final.odb

.PHONY: eco

eco: $(ECO_DB)

$(ECO_DIR)/inputs.sha256: $(ECO_START_DIR)/final.odb FORCE
	$(call stamp,$@,$(ECO_START_DIR)/final.odb $(ECO_START_DIR)/final.spef $(CONSTRAINTS) $(FLOW_COMMON) $(REPORT_SCRIPT) \
	    $(LAYOUT_HOOKS) tools/eco_hooks.tcl flow/eco.tcl flow/eco_change.tcl $(ECO_CHANGE),$(TOOL_VERSIONS))

$(ECO_DB): $(ECO_DIR)/inputs.sha256
	$(call lay_out,flow/eco.tcl,$(ECO_DIR),$(LAYOUT_VARIABLES) SHIFT_SDC=$(SHIFT_SDC) ECO_HOOKS=tools/eco_hooks.tcl \
	    START_DB=$(ECO_START_DIR)/final.odb START_SPEF=$(ECO_START_DIR)/final.spef ECO_CHANGE=$(ECO_CHANGE))

# The rest of the flow on the ECO's database: the release's rules, with the
# final stage, the views, the equivalence check and the benches taken from
# the ECO. ECO_DESIGN_JSON names the design file of the changed sources.
ECO_VIEWS_DIR := $(ECO_BUILD)-views
ECO_DESIGN_JSON ?= $(ECO_SRC)/design.json
ECO_MAKE = $(MAKE) --no-print-directory FINAL_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) DESIGN_JSON=$(ECO_DESIGN_JSON) \
    EQUIV_RTL="$(ECO_RTL)" EQUIV_STAGES=$(ECO_SYNTH_DIR)/stages EQUIV_FINAL_DIR=$(ECO_BUILD)/equiv_final \
    CHECK_DIR=build/checks-eco SCAN_TB=$(ECO_SRC)/tests/scan/scan_flush_tb.sv RESET_TB=$(ECO_SRC)/tests/reset/reset_x_tb.sv

.PHONY: eco-final eco-checks eco-views

eco-final: $(ECO_DB)
	$(ECO_MAKE) final

eco-checks: eco-final $(ECO_NETLIST) $(ECO_RESYNTH)
	$(ECO_MAKE) equiv-final
	$(MAKE) --no-print-directory eco-equiv-netlist
	$(MAKE) --no-print-directory eco-equiv-synth
	$(ECO_MAKE) scan-flush reset-x targets CHECK_NETLIST=$(ECO_DIR)/final.v CHECK_DEF=$(ECO_DIR)/final.def

eco-views: eco-final
	$(ECO_MAKE) views

# The new cells, highlighted, for the run record
ECO_PICTURE := $(ECO_DIR)/eco_cells.png

.PHONY: eco-picture

eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_DB) flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_FILE=$@ \
	    SRAM_LEF=$(call sram_view,lef) openroad -exit -no_splash -threads $(THREADS) flow/eco_picture.tcl \
	    > $(ECO_DIR)/eco_picture.log 2>&1 || { tail -n 20 $(ECO_DIR)/eco_picture.log; exit 1; }
	@echo "picture: $@"

# The ECO's routed netlist against the whole resynthesis of the changed sources
.PHONY: eco-equiv-synth

eco-equiv-synth: $(ECO_RESYNTH)
	@test -s $(ECO_DIR)/final.v || { echo "eco-equiv-synth: no $(ECO_DIR)/final.v, which make eco builds"; exit 1; }
	$(call prove_netlists,$(ECO_BUILD)/equiv_synth,$(ECO_RESYNTH),$(ECO_DIR)/final.v,$(EQUIV_LIBERTY))
