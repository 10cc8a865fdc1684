# Cycle in which a codeword's status changes delineation's state, on the RTL
# of the whole block in both grades, and the same bench on copies of the RTL
# whose status delay is off by one in the 1010.88 MHz grade, which it must fail
STATUS_BENCH_FILES := tb/fakeram_32x46.sv tb/line_pkg.sv tests/unit/status_timing_tb.sv
STATUS_CASE_DIR := tests/cases/status_timing
STATUS_CASES := $(basename $(notdir $(wildcard $(STATUS_CASE_DIR)/*.txt)))

# $(call status_case_field,CASE,FIELD)
status_case_field = $(shell sed -n 's/^$2: //p' $(STATUS_CASE_DIR)/$1.txt)

.PHONY: status-timing status-timing-cases

status-timing: $(CELL_MODEL_LVT)
	$(call unit_bench,status_timing_855,status_timing_tb,$(RTL) $(STATUS_BENCH_FILES),,)
	$(call unit_bench,status_timing_1010,status_timing_tb,$(RTL) $(STATUS_BENCH_FILES),,DSFEC_GRADE_1010)
	@for grade in 855 1010; do \
	    for log in four_state two_state; do \
	        grep -h -e '^status_timing_tb: .* MHz: ' -e '^status_timing_tb: .* state changes checked' \
	            $(SIM_DIR)/status_timing_$$grade/$$log.log | sed "s/^status_timing_tb:/status_timing_$$grade, $$log:/"; \
	    done; \
	done

status-timing-cases: $(addprefix status-timing-case-,$(STATUS_CASES))
	@test -n "$(STATUS_CASES)" || { echo "status-timing-cases: no case in $(STATUS_CASE_DIR)"; exit 1; }
	@echo "status-timing-cases: the bench fails on every copy with a wrong status delay"

status-timing-case-%: $(CELL_MODEL_LVT)
	@test -n "$(call status_case_field,$*,message)" -a -f "$(STATUS_CASE_DIR)/$(call status_case_field,$*,patch)" \
	    || { echo "status-timing-case-$*: $(STATUS_CASE_DIR)/$*.txt lacks its patch or message"; exit 1; }
	@rm -rf $(SIM_DIR)/status_timing_$*/source && mkdir -p $(SIM_DIR)/status_timing_$*/source && cp -r rtl $(SIM_DIR)/status_timing_$*/source/
	@patch -s -d $(SIM_DIR)/status_timing_$*/source -p1 < $(STATUS_CASE_DIR)/$(call status_case_field,$*,patch) \
	    || { echo "status-timing-case-$*: the patch does not apply"; exit 1; }
	$(call unit_bench_fails,status_timing_$*,status_timing_tb,$(addprefix $(SIM_DIR)/status_timing_$*/source/,$(RTL)) \
	    $(STATUS_BENCH_FILES),,$(call status_case_field,$*,message),$(call status_case_field,$*,defines))
	@echo "$*: $$(grep -m1 '^ERROR' $(SIM_DIR)/status_timing_$*/four_state.log)"
