# Release 1.2: the functional ECO on the routed release 1.1 block
#
# The patches in eco/ are applied to a copy of rtl/, tb/, tests/ and model/
# under build/, which is the ECO's source. The released files stay as they
# are.

ECO_BUILD ?= build/dsfec_eco
ECO_SRC ?= $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_ORIGINALS = $(shell find rtl tb tests model -type f -not -name '*.pyc' | sort)

.PHONY: eco-src

eco-src: $(ECO_SRC)/patched.txt

$(ECO_SRC)/inputs.sha256: FORCE
	$(call stamp,$@,$(ECO_ORIGINALS) $(ECO_PATCHES),)

# Each patch must apply exactly, with no offset or fuzz.
$(ECO_SRC)/patched.txt: $(ECO_SRC)/inputs.sha256
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_SRC)/model
	@mkdir -p $(ECO_SRC)
	@tar -cf - --exclude '*.pyc' --exclude __pycache__ rtl tb tests model | tar -xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -F0 < $$patch > $(ECO_SRC)/patch.log 2>&1 \
	        && ! grep -Eq 'offset|fuzz' $(ECO_SRC)/patch.log \
	        || { cat $(ECO_SRC)/patch.log; echo "eco: $$patch does not apply exactly"; exit 1; }; \
	    echo "$$patch: $$(grep -c '^patching' $(ECO_SRC)/patch.log) files"; \
	done | tee $@.new
	@mv $@.new $@

# Whole resynthesis of the patched copy, with the release's script and
# settings. It finds the change (make eco-compare) and is proved equal to
# the ECO's routed netlist (make eco-equiv-synth); it is not the ECO's
# synthesised netlist, which the netlist stage below writes.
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
# synthesis and the patched copy's: the gate changes that the ECO makes
ECO_COMPARE := $(ECO_BUILD)/compare/registers.txt

.PHONY: eco-compare

eco-compare: $(ECO_COMPARE)

$(ECO_COMPARE): $(NETLIST) $(ECO_RESYNTH) scripts/eco_compare.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/eco_compare.py --before $(NETLIST) --after $(ECO_RESYNTH) \
	    --liberty $(EQUIV_LIBERTY) --out $@
	@cat $@

# The netlist stage: release 1.1's synthesised netlist with the change of
# eco/change.tcl applied, the ECO's synthesised netlist (files.synth of its
# sign-off configuration)
ECO_CHANGE := eco/change.tcl
ECO_NETLIST_DIR := $(ECO_BUILD)/netlist
ECO_NETLIST := $(ECO_NETLIST_DIR)/dsfec.v

.PHONY: eco-netlist eco-equiv-netlist

eco-netlist: $(ECO_NETLIST)

$(ECO_NETLIST_DIR)/inputs.sha256: $(NETLIST) FORCE
	$(call stamp,$@,$(NETLIST) $(ECO_CHANGE) flow/config.tcl flow/common.tcl flow/eco_change.tcl flow/eco_netlist.tcl $(MEMORIES),$(TOOL_VERSIONS))

$(ECO_NETLIST): $(ECO_NETLIST_DIR)/inputs.sha256
	$(call lay_out,flow/eco_netlist.tcl,$(ECO_NETLIST_DIR),$(LAYOUT_VARIABLES) NETLIST=$(NETLIST) ECO_CHANGE=$(ECO_CHANGE))
	$(PYTHON) scripts/check_memories.py --list $(MEMORIES) $@

# The ECO's synthesised netlist against the patched RTL. ECO_NETLIST_UNDER_TEST
# names another netlist for the check's failing case: release 1.1's
# synthesised netlist must fail it.
ECO_NETLIST_UNDER_TEST ?= $(ECO_NETLIST)

eco-equiv-netlist: $(ECO_NETLIST) $(ECO_SRC)/patched.txt
	$(MAKE) --no-print-directory prove-equal-eco EQUIV_RTL="$(ECO_RTL)" EQUIV_WORK=$(ECO_BUILD)/equiv_netlist \
	    EQUIV_NETLIST=$(ECO_NETLIST_UNDER_TEST) EQUIV_STAGES=$(SYNTH_DIR)/stages

# Equivalence of a netlist with the patched RTL
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))

.PHONY: prove-equal-eco

prove-equal-eco:
	$(call prove_equal,$(EQUIV_WORK),$(EQUIV_NETLIST),$(EQUIV_STAGES),$(EQUIV_LIBERTY))

# The ECO stage on the routed release 1.1 block after hold repair. The
# start is named by its own folder, since FINAL_DIR is the ECO's own in the
# rules below.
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

# The rest of the flow on the ECO's database: the same rules as for the
# release, with the final stage, the views, the equivalence check and the
# benches taken from the ECO
ECO_VIEWS_DIR := $(ECO_BUILD)-views
ECO_MAKE = $(MAKE) --no-print-directory FINAL_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) DESIGN_JSON=eco/design.json \
    EQUIV_RTL="$(ECO_RTL)" EQUIV_STAGES=$(ECO_SYNTH_DIR)/stages EQUIV_FINAL_DIR=$(ECO_BUILD)/equiv_final \
    CHECK_DIR=build/checks-eco SCAN_TB=$(ECO_SRC)/tests/scan/scan_flush_tb.sv RESET_TB=$(ECO_SRC)/tests/reset/reset_x_tb.sv

.PHONY: eco-final eco-checks eco-views eco-update-views eco-signoff

eco-final: $(ECO_DB) $(ECO_SRC)/patched.txt
	$(ECO_MAKE) final

eco-checks: eco-final $(ECO_NETLIST) $(ECO_RESYNTH)
	$(MAKE) --no-print-directory eco-unit
	$(ECO_MAKE) equiv-final
	$(MAKE) --no-print-directory eco-equiv-netlist
	$(MAKE) --no-print-directory eco-equiv-synth
	$(ECO_MAKE) scan-flush reset-x targets CHECK_NETLIST=$(ECO_DIR)/final.v CHECK_DEF=$(ECO_DIR)/final.def

eco-views: eco-final
	$(ECO_MAKE) views

# Copies the ECO's views over its committed set
eco-update-views: eco-views
	@mkdir -p views/eco
	$(ECO_MAKE) update-views COMMITTED_VIEWS_DIR=views/eco

eco-signoff: eco-checks eco-views
	signoff run signoff/dsfec_eco.toml $(SIGNOFF_FLAGS) --out build/signoff/dsfec_eco

# The register ring's unit bench on the patched copy
ECO_UNIT_BACK_FILES = $(addprefix $(ECO_SRC)/,rtl/sync_cell.sv rtl/dl_ram.sv rtl/delay_line.sv rtl/out_stage.sv rtl/reg_ring.sv \
    tb/fakeram_32x46.sv tests/unit/back_tb.sv)

.PHONY: eco-unit

eco-unit: $(ECO_SRC)/patched.txt
	$(MAKE) --no-print-directory unit-back UNIT_BACK_FILES="$(ECO_UNIT_BACK_FILES)" SIM_DIR=build/sim-eco

# The new cells, highlighted, for the run record
ECO_PICTURE := $(ECO_DIR)/eco_cells.png

.PHONY: eco-picture

eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_DB) flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_FILE=$@ \
	    SRAM_LEF=$(call sram_view,lef) openroad -exit -no_splash -threads $(THREADS) flow/eco_picture.tcl \
	    > $(ECO_DIR)/eco_picture.log 2>&1 || { tail -n 20 $(ECO_DIR)/eco_picture.log; exit 1; }
	@echo "picture: $@"

# The ECO's routed netlist against the whole resynthesis of the patched copy
.PHONY: eco-equiv-synth

eco-equiv-synth: $(ECO_RESYNTH)
	@test -s $(ECO_DIR)/final.v || { echo "eco-equiv-synth: no $(ECO_DIR)/final.v, which make eco builds"; exit 1; }
	$(call prove_netlists,$(ECO_BUILD)/equiv_synth,$(ECO_RESYNTH),$(ECO_DIR)/final.v,$(EQUIV_LIBERTY))

# Five worst hold paths of each mode at FF on the ECO's block
.PHONY: eco-hold-paths

eco-hold-paths: eco-final
	$(ECO_MAKE) hold-paths
