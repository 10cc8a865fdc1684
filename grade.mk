# Speed grades against release 1.5's RTL
#
# The 855.36 MHz grade of this source must be release 1.5's RTL with the
# reset handling of the input FIFO and the ring toggles mended, so its
# synthesis is proved equal to release 1.5's sources with this source's
# in_fifo.sv and reg_ring.sv in place of theirs (make equiv-grade). Release
# 1.6 changed neither file before the mend. The 1010.88 MHz grade changes the
# burst start level and the status delay, so the same proof on its synthesis
# must find a difference (make equiv-grade-case). Release 1.5's sources come
# from the repository's history, so both need a clone with commit
# RELEASE_1_5.

RELEASE_1_5 := 7ce5233
GRADE_MENDED := rtl/in_fifo.sv rtl/reg_ring.sv
GRADE_DIR := $(BUILD)/grade
GRADE_OLD_RTL := $(GRADE_DIR)/release_1_5
GRADE_855_DIR := $(GRADE_DIR)/synth_855
GRADE_1010_DIR := $(GRADE_DIR)/synth_1010
GRADE_855_DEFINES :=
GRADE_1010_DEFINES := $(shell $(PYTHON) -c 'import json; print(*json.load(open("design.json")).get("defines", []))')

.PHONY: grade-proofs equiv-grade equiv-grade-case grade-old-rtl

grade-proofs: equiv-grade equiv-grade-case

grade-old-rtl:
	@git cat-file -e $(RELEASE_1_5)^{commit} 2>/dev/null \
	    || { echo "equiv-grade: commit $(RELEASE_1_5) (release 1.5) is not in this clone's history"; exit 1; }
	@rm -rf $(GRADE_OLD_RTL) && mkdir -p $(GRADE_OLD_RTL)
	@git archive $(RELEASE_1_5) rtl | tar -x -C $(GRADE_OLD_RTL)
	@cp $(GRADE_MENDED) $(GRADE_OLD_RTL)/rtl/
	@echo "release 1.5's RTL from $(RELEASE_1_5) with this source's $(GRADE_MENDED) in $(GRADE_OLD_RTL)"

$(GRADE_855_DIR)/inputs.sha256: $(MEMORIES) FORCE
	$(call stamp,$@,$(RTL) rtl/files.f $(CONSTRAINTS) tools/synth.tcl $(MEMORIES),lanes=$(PSYNC_LANES) flavours=$(SYNTH_FLAVOURS) defines=$(GRADE_855_DEFINES) $(TOOL_VERSIONS))

$(GRADE_1010_DIR)/inputs.sha256: $(MEMORIES) FORCE
	$(call stamp,$@,$(RTL) rtl/files.f $(CONSTRAINTS) tools/synth.tcl $(MEMORIES),lanes=$(PSYNC_LANES) flavours=$(SYNTH_FLAVOURS) defines=$(GRADE_1010_DEFINES) $(TOOL_VERSIONS))

$(GRADE_855_DIR)/dsfec.v: SYNTH_DEFINES = $(GRADE_855_DEFINES)
$(GRADE_1010_DIR)/dsfec.v: SYNTH_DEFINES = $(GRADE_1010_DEFINES)

$(GRADE_DIR)/synth_%/dsfec.v: $(GRADE_DIR)/synth_%/inputs.sha256
	rm -rf $(dir $@)stages
	$(call synthesize,$(patsubst %/,%,$(dir $@)),$(call sram_view,liberty),$(FUNC_SDC))
	@echo "netlist: $@"

# The reference is release 1.5's RTL, which has no grade macro.
equiv-grade: EQUIV_RTL = $(addprefix $(GRADE_OLD_RTL)/,$(RTL))
equiv-grade: SYNTH_DEFINES = $(GRADE_855_DEFINES)
equiv-grade: grade-old-rtl $(GRADE_855_DIR)/dsfec.v
	$(call prove_equal,$(GRADE_DIR)/equiv_855,$(GRADE_855_DIR)/dsfec.v,$(GRADE_855_DIR)/stages,$(EQUIV_LIBERTY))
	@echo "equiv-grade: the 855.36 MHz grade equals release 1.5's RTL ($(RELEASE_1_5)) with the mended $(GRADE_MENDED)"

equiv-grade-case: EQUIV_RTL = $(addprefix $(GRADE_OLD_RTL)/,$(RTL))
equiv-grade-case: SYNTH_DEFINES = $(GRADE_1010_DEFINES)
equiv-grade-case: grade-old-rtl $(GRADE_1010_DIR)/dsfec.v
	$(call prove_equal_fails,$(GRADE_DIR)/equiv_1010,$(GRADE_1010_DIR)/dsfec.v,$(GRADE_1010_DIR)/stages,$(EQUIV_LIBERTY))
	@echo "equiv-grade-case: the 1010.88 MHz grade differs from release 1.5's RTL, as it must"

# Setup at SS of the placed block and of the clock tree stage, by unit and
# path, for the grade's trial record
TRIAL_TIMING_DIR := $(BUILD)/trial_timing

.PHONY: trial-timing

trial-timing: $(PLACED_DB) $(CTS_DB)
	@mkdir -p $(TRIAL_TIMING_DIR)/place $(TRIAL_TIMING_DIR)/cts
	$(call lay_out,scripts/trial_timing.tcl,$(TRIAL_TIMING_DIR)/place,$(LAYOUT_VARIABLES) DB=$(PLACED_DB) TREE=0)
	$(call lay_out,scripts/trial_timing.tcl,$(TRIAL_TIMING_DIR)/cts,$(LAYOUT_VARIABLES) DB=$(CTS_DB) TREE=1)
	@for stage in place cts; do grep -H '^trial: wns\|^unit \|^macro ' $(TRIAL_TIMING_DIR)/$$stage/trial.txt; done
