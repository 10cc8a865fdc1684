# A PSync that begins in the look-ahead word of the PSBd burst at which
# delineation returns to HUNT, found in that frame at the ports of the whole
# block in both grades; and the same bench on the cases of
# tests/cases/lookahead_hunt, each of which it must fail with the case's
# message: a copy of the RTL whose HUNT removes that word in the burst's
# cycle 6, at each grade, and the RTL with the bench's plan moved a word
LOOKAHEAD_BENCH_FILES := tb/fakeram_32x46.sv tb/line_pkg.sv tests/unit/lookahead_hunt_tb.sv
LOOKAHEAD_CASE_DIR := tests/cases/lookahead_hunt
LOOKAHEAD_CASES := $(basename $(notdir $(wildcard $(LOOKAHEAD_CASE_DIR)/*.txt)))

# $(call lookahead_case_field,CASE,FIELD)
lookahead_case_field = $(shell sed -n 's/^$2: *//p' $(LOOKAHEAD_CASE_DIR)/$1.txt)

.PHONY: lookahead-hunt lookahead-hunt-cases

lookahead-hunt: $(CELL_MODEL_LVT)
	$(call unit_bench,lookahead_hunt_855,lookahead_hunt_tb,$(RTL) $(LOOKAHEAD_BENCH_FILES),,)
	$(call unit_bench,lookahead_hunt_1010,lookahead_hunt_tb,$(RTL) $(LOOKAHEAD_BENCH_FILES),,DSFEC_GRADE_1010)
	@for grade in 855 1010; do \
	    for log in four_state two_state; do \
	        grep -h '^lookahead_hunt_tb: [0-9]* frames seen' $(SIM_DIR)/lookahead_hunt_$$grade/$$log.log \
	            | sed "s/^lookahead_hunt_tb:/lookahead_hunt_$$grade, $$log:/"; \
	    done; \
	done

lookahead-hunt-cases: $(addprefix lookahead-hunt-case-,$(LOOKAHEAD_CASES))
	@test -n "$(LOOKAHEAD_CASES)" || { echo "lookahead-hunt-cases: no case in $(LOOKAHEAD_CASE_DIR)"; exit 1; }
	@echo "lookahead-hunt-cases: the bench fails on every case"

lookahead-hunt-case-%: $(CELL_MODEL_LVT)
	@grep -q '^message: *[^ ]' $(LOOKAHEAD_CASE_DIR)/$*.txt \
	    || { echo "lookahead-hunt-case-$*: $(LOOKAHEAD_CASE_DIR)/$*.txt lacks its message"; exit 1; }
	@rm -rf $(SIM_DIR)/lookahead_hunt_$*/source && mkdir -p $(SIM_DIR)/lookahead_hunt_$*/source && cp -r rtl $(SIM_DIR)/lookahead_hunt_$*/source/
	@if [ -n "$(call lookahead_case_field,$*,patch)" ]; then \
	    patch -s -d $(SIM_DIR)/lookahead_hunt_$*/source -p1 < $(LOOKAHEAD_CASE_DIR)/$(call lookahead_case_field,$*,patch) \
	        || { echo "lookahead-hunt-case-$*: the patch does not apply"; exit 1; }; \
	fi
	$(call unit_bench_fails,lookahead_hunt_$*,lookahead_hunt_tb,$(addprefix $(SIM_DIR)/lookahead_hunt_$*/source/,$(RTL)) \
	    $(LOOKAHEAD_BENCH_FILES),$(call lookahead_case_field,$*,plusargs),$(call lookahead_case_field,$*,message),$(call lookahead_case_field,$*,defines))
	@echo "$*: $$(grep -m1 '^ERROR' $(SIM_DIR)/lookahead_hunt_$*/four_state.log)"
