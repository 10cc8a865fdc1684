# IR hand case: the IR report's analysis and report script on one cell fed
# through one M9 strap a rail, against the drop worked out by hand. The
# case is small, so each target builds it afresh in a folder of its own.
IR_HAND_DIR ?= build/ir_hand
IR_HAND_CASE := tests/cases/ir_hand
IR_HAND_CELL_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
IR_HAND_COMPARE = $(PYTHON) scripts/ir_hand.py --case $(IR_HAND_CASE)/case.toml --platform $(FLOW_HOME)/platforms/asap7

ir_hand_number = $(shell $(PYTHON) -c 'import tomllib; print(format(tomllib.load(open("$(IR_HAND_CASE)/case.toml", "rb"))$1, "g"))')

# $(call ir_hand_report,WORK_DIR,VARIABLES)
# The feed is the top level's at the case's pitch with a single phase, and
# the ideal one of the block's report.
define ir_hand_report
	@rm -rf $1 && mkdir -p $1/layout $1/analysis
	$(PYTHON) $(IR_HAND_CASE)/generate.py --case $(IR_HAND_CASE)/case.toml --cell-lef $(IR_HAND_CELL_LEF) \
	    --out $1/layout/ir_hand.def
	$(call lay_out,$(IR_HAND_CASE)/build.tcl,$1/layout,CASE_DEF=$1/layout/ir_hand.def)
	$(call lay_out,flow/ir.tcl,$1/analysis,FINAL_DB=$1/layout/ir_hand.odb SRAM_LIBERTY=$(call sram_view,liberty) \
	    CELL_POWER_MW=$(call ir_hand_number,["cell"]["power_mw"]) MACRO_POWER_MW=$(MACRO_POWER_MW) \
	    EVEN_PITCHES=$(firstword $(IR_EVEN_PITCHES)) FEED_PITCH=$(call ir_hand_number,["feed"]["pitch"]) \
	    PHASE_STEP=$(call ir_hand_number,["feed"]["pitch"]) $2)
	$(PYTHON) scripts/ir_report.py --stage $1/analysis --def $1/layout/ir_hand.def --block-share $(IR_BLOCK_SHARE_PCT) \
	    --title "IR hand case" --out $1/ir_hand.rst
endef

.PHONY: ir-hand ir-hand-doubled

ir-hand: $(MEMORIES)
	$(call ir_hand_report,$(IR_HAND_DIR)/plain,)
	$(IR_HAND_COMPARE) --report $(IR_HAND_DIR)/plain/ir_hand.rst

# The same case with M9 at twice its resistance, which the comparison must
# catch as a miss. A pass, or a comparison that could not be made, fails.
ir-hand-doubled: $(MEMORIES)
	$(call ir_hand_report,$(IR_HAND_DIR)/doubled,RC_SETTINGS=$(IR_HAND_CASE)/m9_doubled.tcl)
	@$(IR_HAND_COMPARE) --report $(IR_HAND_DIR)/doubled/ir_hand.rst; status=$$?; \
	    if [ $$status -eq 1 ]; then echo "ir-hand-doubled: the doubled M9 resistance was caught"; \
	    elif [ $$status -eq 0 ]; then echo "ir-hand-doubled: FAIL, the comparison passed with M9 doubled"; exit 1; \
	    else echo "ir-hand-doubled: FAIL, the comparison could not be made"; exit 1; fi
