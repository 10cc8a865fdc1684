# Simulator commands: unit benches in Poppy (four states) and Verilator (two
# states).

SIM_TOOL ?= poppy
TWO_STATE ?= verilator
SIM_THREADS ?= 4
SIM_DIR := build/sim

# The kit's sequential models, read where they lie, give the clock-gate cell
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

UNIT_DECODER_FILES := rtl/gf_pkg.sv rtl/clock_gate.sv rtl/kes_pe.sv rtl/kes.sv rtl/syndrome.sv \
    rtl/chien_forney.sv tests/unit/decoder_tb.sv
UNIT_FRONT_FILES := rtl/sync_cell.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/in_fifo.sv \
    rtl/psync_lane.sv rtl/frame_sync.sv rtl/descrambler.sv tests/unit/front_tb.sv
UNIT_BACK_FILES := rtl/sync_cell.sv rtl/dl_ram.sv rtl/delay_line.sv rtl/out_stage.sv rtl/reg_ring.sv \
    tb/fakeram_32x46.sv tests/unit/back_tb.sv

# $(call unit_bench,NAME,TOP,FILES,PARAMETERS)
# Passes when both simulators exit 0 and print the bench's PASS line.
define unit_bench
	@mkdir -p $(SIM_DIR)/$1
	$(SIM_TOOL) sim --threads $(SIM_THREADS) --timescale 1ns/1ps --top $2 $(foreach p,$4,-G $p) \
	    -v $(CELL_MODELS) $3 +seed=1 > $(SIM_DIR)/$1/four_state.log 2>&1 \
	    && grep -Eq '^($2: )?PASS' $(SIM_DIR)/$1/four_state.log \
	    || { tail -n 20 $(SIM_DIR)/$1/four_state.log; echo "$1: four-state run failed"; exit 1; }
	$(TWO_STATE) --binary --timing -j $(SIM_THREADS) --unroll-count 8 --timescale 1ns/1ps -Wno-fatal \
	    -Wno-SPECIFYIGN --top-module $2 $(foreach p,$4,-G$p) -Mdir $(SIM_DIR)/$1/two_state \
	    -v $(CELL_MODELS) $3 > $(SIM_DIR)/$1/two_state_build.log 2>&1 \
	    || { tail -n 20 $(SIM_DIR)/$1/two_state_build.log; echo "$1: two-state build failed"; exit 1; }
	$(SIM_DIR)/$1/two_state/V$2 +seed=1 > $(SIM_DIR)/$1/two_state.log 2>&1 \
	    && grep -Eq '^($2: )?PASS' $(SIM_DIR)/$1/two_state.log \
	    || { tail -n 20 $(SIM_DIR)/$1/two_state.log; echo "$1: two-state run failed"; exit 1; }
	@echo "$1: pass in both simulators"
endef

.PHONY: unit unit-decoder unit-front unit-front-8 unit-back

unit: unit-decoder unit-front unit-front-8 unit-back

unit-decoder:
	$(call unit_bench,unit_decoder,decoder_tb,$(UNIT_DECODER_FILES),)

unit-front:
	$(call unit_bench,unit_front,front_tb,$(UNIT_FRONT_FILES),PSYNC_LANES=32)

unit-front-8:
	$(call unit_bench,unit_front_8,front_tb,$(UNIT_FRONT_FILES),PSYNC_LANES=8)

unit-back:
	$(call unit_bench,unit_back,back_tb,$(UNIT_BACK_FILES),)
