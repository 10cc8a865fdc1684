# Simulator commands: unit benches in Poppy (four states) and Verilator (two
# states).

SIM_TOOL ?= poppy
TWO_STATE ?= verilator
SIM_THREADS ?= 4
SIM_DIR ?= build/sim

# The kit's sequential models, read where they lie, give the clock-gate
# cells. The kit models its RVT cells only, so the LVT gate of the macros
# comes from a copy under the other suffix.
KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CELL_MODEL_LVT := build/models/L_$(notdir $(KIT_SEQ_MODEL))
CELL_MODELS := $(KIT_SEQ_MODEL) $(CELL_MODEL_LVT)

$(CELL_MODEL_LVT): $(KIT_SEQ_MODEL)
	@mkdir -p $(dir $@)
	perl -pe 's/^(\s*module\s+\w+_ASAP7_75t_)R\b/$${1}L/' $< > $@

# Folder that holds rtl/, tb/ and tests/ for the unit benches. An ECO points
# it at its patched copy.
UNIT_SRC ?= .

UNIT_DECODER_FILES := $(addprefix $(UNIT_SRC)/,rtl/gf_pkg.sv rtl/clock_gate.sv rtl/kes_pe.sv rtl/kes.sv \
    rtl/syndrome.sv rtl/chien_forney.sv tests/unit/decoder_tb.sv)
UNIT_FRONT_FILES := $(addprefix $(UNIT_SRC)/,rtl/sync_cell.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/in_fifo.sv \
    rtl/psync_lane.sv rtl/frame_sync.sv rtl/descrambler.sv tests/unit/front_tb.sv)
UNIT_BACK_FILES := $(addprefix $(UNIT_SRC)/,rtl/sync_cell.sv rtl/clock_gate.sv rtl/macro_clock_gate.sv rtl/dl_ram.sv rtl/delay_line.sv rtl/out_stage.sv \
    rtl/reg_ring.sv tb/fakeram_32x46.sv tests/unit/back_tb.sv)
UNIT_DELAY_CHECKS_FILES := $(addprefix $(UNIT_SRC)/,rtl/macro_clock_gate.sv rtl/dl_ram.sv rtl/delay_line.sv tb/fakeram_32x46.sv \
    tests/unit/delay_line_checks_tb.sv)
UNIT_COUNT_COPY_FILES := $(addprefix $(UNIT_SRC)/,rtl/sync_cell.sv rtl/clock_gate.sv rtl/reset_sync.sv rtl/reg_ring.sv \
    tests/unit/count_copy_tb.sv)
UNIT_FIFO_RESET_FILES := $(addprefix $(UNIT_SRC)/,rtl/sync_cell.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/in_fifo.sv \
    tests/unit/fifo_reset_tb.sv)

# $(call unit_bench,NAME,TOP,FILES,PARAMETERS,DEFINES)
# Passes when both simulators exit 0 and print the bench's PASS line.
define unit_bench
	@mkdir -p $(SIM_DIR)/$1
	$(SIM_TOOL) sim --threads $(SIM_THREADS) --timescale 1ns/1ps --top $2 $(foreach p,$4,-G $p) $(addprefix -D,$5) \
	    $(addprefix -v ,$(CELL_MODELS)) $3 +seed=1 > $(SIM_DIR)/$1/four_state.log 2>&1 \
	    && grep -Eq '^($2: )?PASS' $(SIM_DIR)/$1/four_state.log \
	    || { tail -n 20 $(SIM_DIR)/$1/four_state.log; echo "$1: four-state run failed"; exit 1; }
	$(TWO_STATE) --binary --timing -j $(SIM_THREADS) --unroll-count 8 --timescale 1ns/1ps -Wno-fatal \
	    -Wno-SPECIFYIGN --top-module $2 $(foreach p,$4,-G$p) $(addprefix -D,$5) -Mdir $(SIM_DIR)/$1/two_state \
	    $(addprefix -v ,$(CELL_MODELS)) $3 > $(SIM_DIR)/$1/two_state_build.log 2>&1 \
	    || { tail -n 20 $(SIM_DIR)/$1/two_state_build.log; echo "$1: two-state build failed"; exit 1; }
	$(SIM_DIR)/$1/two_state/V$2 +seed=1 > $(SIM_DIR)/$1/two_state.log 2>&1 \
	    && grep -Eq '^($2: )?PASS' $(SIM_DIR)/$1/two_state.log \
	    || { tail -n 20 $(SIM_DIR)/$1/two_state.log; echo "$1: two-state run failed"; exit 1; }
	@echo "$1: pass in both simulators"
endef

# $(call unit_bench_fails,NAME,TOP,FILES,PLUSARGS,MESSAGE,DEFINES)
# A bench's failing case. Passes when both simulators exit non-zero after the
# bench's FAIL line and an error of the bench matches MESSAGE. The two-state
# run is let past its first error so that it reaches the FAIL line too.
define unit_bench_fails
	@mkdir -p $(SIM_DIR)/$1
	$(SIM_TOOL) sim --threads $(SIM_THREADS) --timescale 1ns/1ps --top $2 $(addprefix -D,$6) $(addprefix -v ,$(CELL_MODELS)) $3 +seed=1 $4 \
	    > $(SIM_DIR)/$1/four_state.log 2>&1; $(call failed_as,$(SIM_DIR)/$1/four_state.log,$2,$5)
	$(TWO_STATE) --binary --timing -j $(SIM_THREADS) --unroll-count 8 --timescale 1ns/1ps -Wno-fatal \
	    -Wno-SPECIFYIGN --top-module $2 $(addprefix -D,$6) -Mdir $(SIM_DIR)/$1/two_state \
	    $(addprefix -v ,$(CELL_MODELS)) $3 > $(SIM_DIR)/$1/two_state_build.log 2>&1 \
	    || { tail -n 20 $(SIM_DIR)/$1/two_state_build.log; echo "$1: two-state build failed"; exit 1; }
	$(SIM_DIR)/$1/two_state/V$2 +seed=1 $4 +verilator+error+limit+100000 > $(SIM_DIR)/$1/two_state.log 2>&1; \
	    $(call failed_as,$(SIM_DIR)/$1/two_state.log,$2,$5)
	@echo "$1: fails as expected in both simulators"
endef

define failed_as
status=$$?; \
	    [ $$status -ne 0 ] && grep -q '^$2: FAIL' $1 && grep -E '(ERROR|%Error)' $1 | grep -qE '$3' \
	    || { tail -n 10 $1; echo "$1: wanted a FAIL with an error matching '$3', got exit $$status"; exit 1; }
endef

# $(call delay_check,LOG,CHECK,COMMAND)
# With CHECK empty the run passes when it ends normally and no check of the
# delay line failed; otherwise CHECK must be the only one that failed.
DELAY_CHECKS := write_read_apart codeword_length reads_in_turn

define delay_check
$3 > $1 2>&1; status=$$?; \
	    failed=$$(grep -oE 'u_delay_line\.($(subst $(space),|,$(DELAY_CHECKS)))' $1 | sed 's/.*\.//' | sort -u | xargs); \
	    if [ -z "$2" ]; then \
	        [ $$status -eq 0 ] && [ -z "$$failed" ] && grep -q 'end of case' $1; \
	    else \
	        [ $$status -ne 0 ] && [ "$$failed" = "$2" ]; \
	    fi \
	    || { tail -n 10 $1; echo "$1: wanted $(or $2,no failed check), got exit $$status and '$$failed'"; exit 1; }
endef

.PHONY: unit unit-decoder unit-front unit-front-8 unit-back unit-back-counters-stop unit-count-copy \
    unit-count-copy-early unit-count-copy-before unit-count-copy-dirty-stuck unit-delay-checks unit-front-counts-frames \
    unit-front-run-kept unit-front-lock-frame unit-fifo-reset unit-fifo-reset-before unit-fifo-reset-close-before

unit: unit-decoder unit-front unit-front-8 unit-front-counts-frames unit-front-run-kept unit-front-lock-frame unit-back unit-back-counters-stop unit-count-copy \
    unit-count-copy-early unit-count-copy-before unit-count-copy-dirty-stuck unit-delay-checks unit-fifo-reset unit-fifo-reset-before \
    unit-fifo-reset-close-before

unit-decoder unit-front unit-front-8 unit-back unit-back-counters-stop unit-count-copy unit-count-copy-early \
    unit-count-copy-before unit-count-copy-dirty-stuck unit-delay-checks unit-front-counts-frames unit-front-run-kept \
    unit-front-lock-frame unit-fifo-reset \
    unit-fifo-reset-before unit-fifo-reset-close-before bench-four-state bench-power-broken: $(CELL_MODEL_LVT)

unit-decoder:
	$(call unit_bench,unit_decoder,decoder_tb,$(UNIT_DECODER_FILES),)

unit-front:
	$(call unit_bench,unit_front,front_tb,$(UNIT_FRONT_FILES),PSYNC_LANES=32)

unit-front-8:
	$(call unit_bench,unit_front_8,front_tb,$(UNIT_FRONT_FILES),PSYNC_LANES=8)

unit-back:
	$(call unit_bench,unit_back,back_tb,$(UNIT_BACK_FILES),)

# The wrap checks against counters that stop at their tops
COUNTERS_STOP_DIR = $(SIM_DIR)/unit_back_counters_stop
COUNTERS_STOP_FILES = $(subst $(UNIT_SRC)/rtl/reg_ring.sv,$(COUNTERS_STOP_DIR)/reg_ring.sv,$(UNIT_BACK_FILES))

unit-back-counters-stop:
	@mkdir -p $(COUNTERS_STOP_DIR)
	patch -s -o $$(realpath $(COUNTERS_STOP_DIR))/reg_ring.sv $(UNIT_SRC)/rtl/reg_ring.sv \
	    $(UNIT_SRC)/tests/cases/reg_ring_counters_stop.patch
	$(call unit_bench_fails,unit_back_counters_stop,back_tb,$(COUNTERS_STOP_FILES),,after its wrap: count)
	@for counter in codewords uncorrectable corrected_bytes; do \
	    for log in four_state two_state; do \
	        grep -q "$$counter after its wrap: count" $(COUNTERS_STOP_DIR)/$$log.log \
	            || { echo "unit_back_counters_stop: no wrap failure of $$counter in the $$log run"; exit 1; }; \
	    done; \
	done

# Counter copy after a core reset, and the same bench expecting each edge
# one earlier, which it must fail
unit-count-copy:
	$(call unit_bench,unit_count_copy,count_copy_tb,$(UNIT_COUNT_COPY_FILES),)
	@grep -E '^count_copy_tb: .*old counts up to|^count_copy_tb: ring reset alone|^FIGURE ring_reset_counts_edge' \
	    $(SIM_DIR)/unit_count_copy/four_state.log

unit-count-copy-early:
	$(call unit_bench_fails,unit_count_copy_early,count_copy_tb,$(UNIT_COUNT_COPY_FILES),+early,still shows the old counts)

# Mutant 110 of the sign-off's draw, a copy never marked due after a reset,
# which the locked bench does not catch
DIRTY_STUCK_DIR = $(SIM_DIR)/unit_count_copy_dirty_stuck
DIRTY_STUCK_FILES = $(subst $(UNIT_SRC)/rtl/reg_ring.sv,$(DIRTY_STUCK_DIR)/reg_ring.sv,$(UNIT_COUNT_COPY_FILES))

unit-count-copy-dirty-stuck:
	@mkdir -p $(DIRTY_STUCK_DIR)
	patch -s -o $$(realpath $(DIRTY_STUCK_DIR))/reg_ring.sv $(UNIT_SRC)/rtl/reg_ring.sv \
	    $(UNIT_SRC)/tests/cases/reg_ring_dirty_stuck.patch
	$(call unit_bench_fails,unit_count_copy_dirty_stuck,count_copy_tb,$(DIRTY_STUCK_FILES),,are neither the old ones)

# The reset cases of the same bench against a ring whose seen flops follow
# the other side's toggle only while their own in-reset flag is set. Each
# listed case must fail on its own line in both simulators.
BEFORE_FOLLOW_DIR = $(SIM_DIR)/unit_count_copy_before
BEFORE_FOLLOW_FILES = $(subst $(UNIT_SRC)/rtl/reg_ring.sv,$(BEFORE_FOLLOW_DIR)/reg_ring.sv,$(UNIT_COUNT_COPY_FILES))
BEFORE_FOLLOW_CASES := count threshold split
BEFORE_FOLLOW_MESSAGE_count := count toggle after resets, .*: false request
BEFORE_FOLLOW_MESSAGE_threshold := threshold toggle after resets, core .*: the core took a request it was not sent
BEFORE_FOLLOW_MESSAGE_split := threshold toggle after resets, split synchronizers, .*: the core took a request it was not sent

unit-count-copy-before:
	@mkdir -p $(BEFORE_FOLLOW_DIR)
	patch -s -o $$(realpath $(BEFORE_FOLLOW_DIR))/reg_ring.sv $(UNIT_SRC)/rtl/reg_ring.sv \
	    $(UNIT_SRC)/tests/cases/reg_ring_before_follow.patch
	$(call unit_bench_fails,unit_count_copy_before,count_copy_tb,$(BEFORE_FOLLOW_FILES),,$(BEFORE_FOLLOW_MESSAGE_count))
	@$(foreach case,$(BEFORE_FOLLOW_CASES),for log in four_state two_state; do \
	    failures=$$(grep -E '(ERROR|%Error)' $(BEFORE_FOLLOW_DIR)/$$log.log | grep -cE '$(BEFORE_FOLLOW_MESSAGE_$(case))'); \
	    [ "$$failures" -gt 0 ] || { echo "unit_count_copy_before: no failure of the $(case) case in the $$log run"; exit 1; }; \
	    echo "unit_count_copy_before: $(case) case, $$failures failures in the $$log run"; \
	done;)
	@$(foreach case,$(BEFORE_FOLLOW_CASES),grep -E '(ERROR|%Error)' $(BEFORE_FOLLOW_DIR)/four_state.log \
	    | grep -m 1 -E '$(BEFORE_FOLLOW_MESSAGE_$(case))';)

# The input FIFO across word and core resets at each grade's core clock
unit-fifo-reset:
	$(call unit_bench,unit_fifo_reset_855,fifo_reset_tb,$(UNIT_FIFO_RESET_FILES),,)
	$(call unit_bench,unit_fifo_reset_1010,fifo_reset_tb,$(UNIT_FIFO_RESET_FILES),,DSFEC_GRADE_1010)
	@grep -h '^FIGURE' $(SIM_DIR)/unit_fifo_reset_855/four_state.log $(SIM_DIR)/unit_fifo_reset_1010/four_state.log

# The same bench against the FIFO before the core's hold and acknowledge.
# Both reset cases must fail in both simulators at both grades.
BEFORE_HOLD_DIR = $(SIM_DIR)/unit_fifo_reset_before
BEFORE_HOLD_FILES = $(subst $(UNIT_SRC)/rtl/in_fifo.sv,$(BEFORE_HOLD_DIR)/in_fifo.sv,$(UNIT_FIFO_RESET_FILES))

unit-fifo-reset-before:
	@mkdir -p $(BEFORE_HOLD_DIR)
	patch -s -o $$(realpath $(BEFORE_HOLD_DIR))/in_fifo.sv $(UNIT_SRC)/rtl/in_fifo.sv \
	    $(UNIT_SRC)/tests/cases/in_fifo_before_hold.patch
	$(call unit_bench_fails,unit_fifo_reset_before_855,fifo_reset_tb,$(BEFORE_HOLD_FILES),,case [12]. core reset,)
	$(call unit_bench_fails,unit_fifo_reset_before_1010,fifo_reset_tb,$(BEFORE_HOLD_FILES),,case [12]. core reset,DSFEC_GRADE_1010)
	@for grade in 855 1010; do \
	    for case in 1 2; do \
	        for log in four_state two_state; do \
	            grep -Eq "(ERROR|%Error).*case $$case, core reset" $(SIM_DIR)/unit_fifo_reset_before_$$grade/$$log.log \
	                || { echo "unit_fifo_reset_before: no failure of case $$case in the $$log run at grade $$grade"; exit 1; }; \
	        done; \
	    done; \
	    grep -h -e '^fifo_reset_tb: clk_core' -e '^fifo_reset_tb: case .*failed' $(SIM_DIR)/unit_fifo_reset_before_$$grade/four_state.log; \
	done

# The same bench against release 1.7's FIFO, whose single-bit hold lets a
# core reset close behind another go without a hold of its own. Case 3 must
# fail in both simulators at both grades.
BEFORE_RENEW_DIR = $(SIM_DIR)/unit_fifo_reset_close_before
BEFORE_RENEW_FILES = $(subst $(UNIT_SRC)/rtl/in_fifo.sv,$(BEFORE_RENEW_DIR)/in_fifo.sv,$(UNIT_FIFO_RESET_FILES))

unit-fifo-reset-close-before:
	@mkdir -p $(BEFORE_RENEW_DIR)
	patch -s -o $$(realpath $(BEFORE_RENEW_DIR))/in_fifo.sv $(UNIT_SRC)/rtl/in_fifo.sv \
	    $(UNIT_SRC)/tests/cases/in_fifo_before_renew.patch
	$(call unit_bench_fails,unit_fifo_reset_close_before_855,fifo_reset_tb,$(BEFORE_RENEW_FILES),,case 3. core resets,)
	$(call unit_bench_fails,unit_fifo_reset_close_before_1010,fifo_reset_tb,$(BEFORE_RENEW_FILES),,case 3. core resets,DSFEC_GRADE_1010)
	@for grade in 855 1010; do \
	    for log in four_state two_state; do \
	        grep -Eq "(ERROR|%Error).*case 3, core resets.*from before the reset was read" $(SIM_DIR)/unit_fifo_reset_close_before_$$grade/$$log.log \
	            || { echo "unit_fifo_reset_close_before: no word of the second reset read in the $$log run at grade $$grade"; exit 1; }; \
	    done; \
	    grep -h -e '^fifo_reset_tb: clk_core' -e '^fifo_reset_tb: case 3.*failed' $(SIM_DIR)/unit_fifo_reset_close_before_$$grade/four_state.log; \
	done

# The run cases against delineation that counts every differing frame, as
# releases 1.0 to 1.3 did. Each case that tells a run from single frames
# must fail on its own line in both simulators.
COUNTS_FRAMES_DIR = $(SIM_DIR)/unit_front_counts_frames
COUNTS_FRAMES_FILES = $(subst $(UNIT_SRC)/rtl/frame_sync.sv,$(COUNTS_FRAMES_DIR)/frame_sync.sv,$(UNIT_FRONT_FILES))
SFC_RUN_CASES := run_of_three two_runs across_broken across_hunt across_core_reset

unit-front-counts-frames:
	@mkdir -p $(COUNTS_FRAMES_DIR)
	patch -s -o $$(realpath $(COUNTS_FRAMES_DIR))/frame_sync.sv $(UNIT_SRC)/rtl/frame_sync.sv \
	    $(UNIT_SRC)/tests/cases/frame_sync_counts_frames.patch
	$(call unit_bench_fails,unit_front_counts_frames,front_tb,$(COUNTS_FRAMES_FILES),,sfc case)
	@for case in $(SFC_RUN_CASES); do \
	    for log in four_state two_state; do \
	        grep -q "ERROR.*sfc case $$case: pulses" $(COUNTS_FRAMES_DIR)/$$log.log \
	            || { echo "unit_front_counts_frames: no failure of case $$case in the $$log run"; exit 1; }; \
	    done; \
	done
	@grep -h "ERROR.*sfc case" $(COUNTS_FRAMES_DIR)/four_state.log

# A run flag that a core reset leaves set, and a lock frame taken as a
# checked frame: each must fail its own case line in both simulators
RUN_KEPT_DIR = $(SIM_DIR)/unit_front_run_kept
RUN_KEPT_FILES = $(subst $(UNIT_SRC)/rtl/frame_sync.sv,$(RUN_KEPT_DIR)/frame_sync.sv,$(UNIT_FRONT_FILES))
LOCK_FRAME_DIR = $(SIM_DIR)/unit_front_lock_frame
LOCK_FRAME_FILES = $(subst $(UNIT_SRC)/rtl/frame_sync.sv,$(LOCK_FRAME_DIR)/frame_sync.sv,$(UNIT_FRONT_FILES))

unit-front-run-kept:
	@mkdir -p $(RUN_KEPT_DIR)
	patch -s -o $$(realpath $(RUN_KEPT_DIR))/frame_sync.sv $(UNIT_SRC)/rtl/frame_sync.sv \
	    $(UNIT_SRC)/tests/cases/frame_sync_run_kept_in_reset.patch
	$(call unit_bench_fails,unit_front_run_kept,front_tb,$(RUN_KEPT_FILES),,sfc case across_core_reset: pulses)

unit-front-lock-frame:
	@mkdir -p $(LOCK_FRAME_DIR)
	patch -s -o $$(realpath $(LOCK_FRAME_DIR))/frame_sync.sv $(UNIT_SRC)/rtl/frame_sync.sv \
	    $(UNIT_SRC)/tests/cases/frame_sync_counts_lock_frame.patch
	$(call unit_bench_fails,unit_front_lock_frame,front_tb,$(LOCK_FRAME_FILES),,over its span)

# The delay line's checks: quiet from an unknown and a random start while the
# reset comes late, and each tripped alone by its own bad input
DELAY_DIR = $(SIM_DIR)/unit_delay_checks
DELAY_FOUR_STATE = $(SIM_TOOL) sim --threads $(SIM_THREADS) --timescale 1ns/1ps --top delay_line_checks_tb \
    $(addprefix -v ,$(CELL_MODELS)) $(UNIT_DELAY_CHECKS_FILES)
DELAY_TWO_STATE = $(DELAY_DIR)/two_state/Vdelay_line_checks_tb

unit-delay-checks:
	@mkdir -p $(DELAY_DIR)
	$(TWO_STATE) --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal --top-module delay_line_checks_tb \
	    -Mdir $(DELAY_DIR)/two_state $(addprefix -v ,$(CELL_MODELS)) $(UNIT_DELAY_CHECKS_FILES) > $(DELAY_DIR)/two_state_build.log 2>&1 \
	    || { tail -n 20 $(DELAY_DIR)/two_state_build.log; echo "unit_delay_checks: two-state build failed"; exit 1; }
	@$(call delay_check,$(DELAY_DIR)/unknown_start.log,,$(DELAY_FOUR_STATE) +case=random_start)
	@$(call delay_check,$(DELAY_DIR)/random_start_four_state.log,,$(DELAY_FOUR_STATE) \
	    --two-state=random:1 --two-state-module delay_line +case=random_start)
	@$(call delay_check,$(DELAY_DIR)/random_start_two_state.log,,$(DELAY_TWO_STATE) +case=random_start \
	    +verilator+rand+reset+2 +verilator+seed+1)
	@$(call delay_check,$(DELAY_DIR)/write_read_four_state.log,write_read_apart,$(DELAY_FOUR_STATE) +case=write_read)
	@$(call delay_check,$(DELAY_DIR)/write_read_two_state.log,write_read_apart,$(DELAY_TWO_STATE) +case=write_read)
	@$(call delay_check,$(DELAY_DIR)/long_codeword_four_state.log,codeword_length,$(DELAY_FOUR_STATE) +case=long_codeword)
	@$(call delay_check,$(DELAY_DIR)/long_codeword_two_state.log,codeword_length,$(DELAY_TWO_STATE) +case=long_codeword)
	@$(call delay_check,$(DELAY_DIR)/early_done_four_state.log,reads_in_turn,$(DELAY_FOUR_STATE) +case=early_done)
	@$(call delay_check,$(DELAY_DIR)/early_done_two_state.log,reads_in_turn,$(DELAY_TWO_STATE) +case=early_done)
	@echo "unit_delay_checks: pass in both simulators"

# Top-level bench outside sign-off: every run of design.json in the
# four-state simulator, and the power-up that breaks the reset rule in the
# two-state one from random starts. A four-state run of that power-up keeps
# the FIFO pointers unknown and cannot pass, so it is not in design.json.
BENCH_TOP := dsfec_tb
BENCH_FILES = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(*d["files"], *d["bench"]["files"])')
BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print(*[r.replace(" ", ",") for r in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]])')
BENCH_PERIOD = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
BENCH_FOUR_STATE_DIR = $(SIM_DIR)/bench_four_state
POWER_BROKEN_DIR = $(SIM_DIR)/bench_power_broken
POWER_BROKEN_SEEDS := 1 2 3 4

.PHONY: bench-four-state bench-power-broken

bench-four-state:
	@mkdir -p $(BENCH_FOUR_STATE_DIR)
	@for run in $(BENCH_RUNS); do \
	    log=$(BENCH_FOUR_STATE_DIR)/$$(echo $$run | tr -d '+').log; \
	    $(SIM_TOOL) sim --threads $(SIM_THREADS) --timescale 1ns/1fs --top $(BENCH_TOP) $(addprefix -v ,$(CELL_MODELS)) \
	        $(addprefix -D,$(DESIGN_DEFINES)) tb/fakeram_32x46.sv $(BENCH_FILES) $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD) > $$log 2>&1 \
	        && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
	        || { grep -E 'ERROR|BENCH' $$log | head -n 10; echo "$$run: four-state run failed, log in $$log"; exit 1; }; \
	    echo "$$(echo $$run | tr ',' ' '): $$(grep '^SUMMARY' $$log)"; \
	done

bench-power-broken:
	@mkdir -p $(POWER_BROKEN_DIR)
	$(TWO_STATE) --binary --timing -j $(SIM_THREADS) --timescale 1ns/1fs -Wno-fatal -Wno-SPECIFYIGN \
	    --x-initial unique --x-assign unique --top-module $(BENCH_TOP) -Mdir $(POWER_BROKEN_DIR)/obj \
	    $(addprefix -v ,$(CELL_MODELS)) $(addprefix -D,$(DESIGN_DEFINES)) tb/fakeram_32x46.sv $(BENCH_FILES) > $(POWER_BROKEN_DIR)/build.log 2>&1 \
	    || { tail -n 20 $(POWER_BROKEN_DIR)/build.log; echo "bench-power-broken: build failed"; exit 1; }
	@for seed in $(POWER_BROKEN_SEEDS); do \
	    log=$(POWER_BROKEN_DIR)/seed$$seed.log; \
	    $(POWER_BROKEN_DIR)/obj/V$(BENCH_TOP) +verilator+rand+reset+2 +verilator+seed+$$seed \
	        +test=power_broken +seed=13 +period_ns=$(BENCH_PERIOD) > $$log 2>&1 \
	        && grep -q '^BENCH PASS' $$log \
	        || { grep -E 'ERROR|BENCH' $$log | head -n 10; echo "power_broken, random start $$seed: failed, log in $$log"; exit 1; }; \
	    echo "power_broken, random start $$seed: $$(grep '^SUMMARY' $$log)"; \
	done

# The top-level bench on a changed copy of the RTL at the 1010.88 MHz grade,
# which must fail with the case's message: the grade's start level and
# status delay each one off
BENCH_GRADE_CASES := $(wildcard tests/cases/bench_grade/*.txt)
BENCH_GRADE_DIR = $(SIM_DIR)/bench_grade
BENCH_GRADE_DEFINES := DSFEC_GRADE_1010
BENCH_GRADE_PERIOD := 0.98923

.PHONY: bench-grade-cases

bench-grade-cases: $(CELL_MODEL_LVT)
	@test -n "$(BENCH_GRADE_CASES)" || { echo "bench-grade-cases: no case in tests/cases/bench_grade"; exit 1; }
	@for file in $(BENCH_GRADE_CASES); do \
	    name=$$(basename $$file .txt); dir=$(BENCH_GRADE_DIR)/$$name; \
	    patch=tests/cases/bench_grade/$$(sed -n 's/^patch: //p' $$file); \
	    run=$$(sed -n 's/^run: //p' $$file); message=$$(sed -n 's/^message: //p' $$file); \
	    if [ -z "$$run" ] || [ -z "$$message" ] || [ ! -f "$$patch" ]; then echo "bench-grade-cases: $$file lacks its patch, run or message"; exit 1; fi; \
	    rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/ && patch -s -d $$dir -p1 < $$patch \
	        || { echo "bench-grade-cases: $$patch does not apply"; exit 1; }; \
	    $(TWO_STATE) --binary --timing -j $(SIM_THREADS) --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style \
	        --top-module $(BENCH_TOP) -Mdir $$dir/obj $(addprefix -v ,$(CELL_MODELS)) $(addprefix -D,$(BENCH_GRADE_DEFINES)) \
	        tb/fakeram_32x46.sv $$(sed "s|^|$$dir/|" rtl/files.f) tb/line_pkg.sv tb/dsfec_tb.sv > $$dir/build.log 2>&1 \
	        || { tail -n 20 $$dir/build.log; echo "bench-grade-cases: $$name: build failed"; exit 1; }; \
	    $$dir/obj/V$(BENCH_TOP) $$run +period_ns=$(BENCH_GRADE_PERIOD) > $$dir/run.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] && grep -q '^BENCH FAIL' $$dir/run.log && grep 'ERROR' $$dir/run.log | grep -qF "$$message"; then \
	        echo "$$name: $$(grep -m1 'ERROR' $$dir/run.log)"; \
	    else \
	        tail -n 5 $$dir/run.log; echo "bench-grade-cases: $$name did not fail with '$$message' (exit $$status)"; exit 1; \
	    fi; \
	done
	@echo "bench-grade-cases: the bench fails on every mis-graded copy"
