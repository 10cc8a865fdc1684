# Tool commands for the top-level Makefile. Synthesis is gatesyn, layout
# laypnr, equivalence eqcheck and simulation Poppy.

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy
THREADS := 8

# Commands of the layout tool's own that the layout scripts call by a
# neutral name
LAYOUT_HOOKS := tools/layout_hooks.tcl

# Part of every stage's content stamp, so that a new tool version redoes it
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1; $(LAYOUT_TOOL) -version 2>&1; $(EQUIV_TOOL) --version 2>&1)

# Text macros of the design file, such as the speed grade. Synthesis and
# the equivalence reference take SYNTH_DEFINES, which a rule may set to
# another grade's.
DESIGN_DEFINES = $(shell $(PYTHON) -c 'import json; print(*json.load(open("$(DESIGN_JSON)")).get("defines", []))')
SYNTH_DEFINES = $(DESIGN_DEFINES)

# Threshold flavours that synthesis may use, in order of preference
SYNTH_FLAVOURS ?= RVT LVT

# $(call synthesize,OUT_DIR,SRAM_LIBERTY,SDC)
define synthesize
	@$(SYNTH_TOOL) tools/synth.tcl $1 $(PSYNC_LANES) "$(SYNTH_FLAVOURS)" $2 $3 "$(SYNTH_DEFINES)" > $1/synth.log 2>&1 \
	    || { tail -n 20 $1/synth.log; echo "synthesis failed, log in $1/synth.log"; exit 1; }
	@grep -E 'FLOW-04[0-6]' $1/synth.log || true
	@! grep -E 'SDC-002' $1/synth.log || { echo "synthesis dropped constraints, log in $1/synth.log"; exit 1; }
endef

# $(call synthesize_copy,SOURCE_DIR,OUT_DIR,SRAM_LIBERTY,SDC)
# The same run on a copy of the source tree, whose rtl/files.f it reads
define synthesize_copy
	@cd $1 && $(SYNTH_TOOL) $(abspath tools/synth.tcl) $(abspath $2) $(PSYNC_LANES) "$(SYNTH_FLAVOURS)" $(abspath $3) $(abspath $4) "$(SYNTH_DEFINES)" \
	    > $(abspath $2)/synth.log 2>&1 || { tail -n 20 $2/synth.log; echo "synthesis failed, log in $2/synth.log"; exit 1; }
	@grep -E 'FLOW-04[0-6]' $2/synth.log || true
	@! grep -E 'SDC-002' $2/synth.log || { echo "synthesis dropped constraints, log in $2/synth.log"; exit 1; }
endef

# $(call lay_out,SCRIPT,STAGE_DIR,VARIABLES)
define lay_out
	@env STAGE_DIR=$2 LAYOUT_HOOKS=$(LAYOUT_HOOKS) $3 $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -log $2/stage.log $1 > $2/stdout.txt 2>&1 \
	    || { grep -E '^(Error|\[ERROR)' $2/stdout.txt | tail -n 5; echo "layout stage failed, log in $2/stage.log"; exit 1; }
	@grep -E '^(floorplan|scan|check|database|layout|netlist|setup_wns|setup_tns|hold_wns|area|flavours|threads|setup|hold|clock|cells|route):' $2/stdout.txt || true
endef

# $(call lay_out_status,SCRIPT,STAGE_DIR,VARIABLES)
# The same run for a failing case: make goes on, and the exit status is
# left in STAGE_DIR/status for the next line to judge.
define lay_out_status
	@env STAGE_DIR=$2 LAYOUT_HOOKS=$(LAYOUT_HOOKS) $3 $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -log $2/stage.log $1 > $2/stdout.txt 2>&1; \
	    echo $$? > $2/status
endef

# Equivalence of the last netlist of the flow with the RTL. The checker
# refuses paths through symbolic links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down. The scan outputs
# are taken off both sides and scan_en is held low.
EQUIV_BUDGET_S := 1800

# The RTL side is EQUIV_RTL, the released RTL unless an ECO names its
# changed copy.
EQUIV_RTL ?= $(RTL)

# $(call prove_equal,WORK_DIR,NETLIST,STAGES_DIR,LIBERTY_FILES)
define prove_equal
	@rm -rf $1 && mkdir -p $1/in
	@$(SYNTH_TOOL) ref --top dsfec $(foreach lib,$4,--lib $(lib)) -G PSYNC_LANES=$(PSYNC_LANES) $(addprefix -D ,$(SYNTH_DEFINES)) \
	    --remove-port scan_out --findings $1/in/findings.txt -o $1/in/ref.v $(EQUIV_RTL) > $1/ref.log 2>&1 \
	    || { tail -n 20 $1/ref.log; exit 1; }
	@perl -0777 -pe 's/(module dsfec\s*\((?:[^;])*?)(?:,\s*scan_out\b|\bscan_out,\s*)/$$1/; s/^(\s*)output (\[7:0\] )?scan_out;/$$1wire $$2scan_out;/m' \
	    $2 > $1/in/netlist.v
	@cp -r $3 $1/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: dsfec"; \
	  echo "verilog_design2_top: dsfec"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$4,'$(lib)')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core, clk_word, clk_ring]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: [TAPCELL_ASAP7_75t_R]"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: report.json"; } > $1/job.yaml
	@cd $$(realpath $1) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -n 5 eqcheck.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence not proved (exit $$status), log in $1/eqcheck.log"; exit 1; fi
endef

# $(call prove_equal_fails,WORK_DIR,NETLIST,STAGES_DIR,LIBERTY_FILES)
# The same proof as a failing case: passes only when the checker does not
# prove the two equal, by a difference (exit 1) or by finding no relation
# between their registers (exit 2). A refused job or input (exit 3 to 5)
# fails the case, since then nothing was compared.
define prove_equal_fails
	@rm -rf $1 && mkdir -p $1/in
	@$(SYNTH_TOOL) ref --top dsfec $(foreach lib,$4,--lib $(lib)) -G PSYNC_LANES=$(PSYNC_LANES) $(addprefix -D ,$(SYNTH_DEFINES)) \
	    --remove-port scan_out --findings $1/in/findings.txt -o $1/in/ref.v $(EQUIV_RTL) > $1/ref.log 2>&1 \
	    || { tail -n 20 $1/ref.log; exit 1; }
	@perl -0777 -pe 's/(module dsfec\s*\((?:[^;])*?)(?:,\s*scan_out\b|\bscan_out,\s*)/$$1/; s/^(\s*)output (\[7:0\] )?scan_out;/$$1wire $$2scan_out;/m' \
	    $2 > $1/in/netlist.v
	@cp -r $3 $1/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: dsfec"; \
	  echo "verilog_design2_top: dsfec"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$4,'$(lib)')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core, clk_word, clk_ring]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: [TAPCELL_ASAP7_75t_R]"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: report.json"; } > $1/job.yaml
	@cd $$(realpath $1) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -n 5 eqcheck.log; \
	    if [ $$status -ne 1 ] && [ $$status -ne 2 ]; then echo "the case was not compared as it must be (exit $$status), log in $1/eqcheck.log"; exit 1; fi; \
	    echo "not proved equal (exit $$status), as the case must be"; echo $$status > status
endef

# Equivalence of two netlists, each with its scan outputs taken off and
# scan_en held low: for the ECO, its routed netlist against the whole
# resynthesis of the changed sources.
# $(call prove_netlists,WORK_DIR,GOLDEN,CANDIDATE,LIBERTY_FILES)
define prove_netlists
	@rm -rf $1 && mkdir -p $1/in
	@for side in golden:$2 candidate:$3; do \
	    perl -0777 -pe 's/(module dsfec\s*\((?:[^;])*?)(?:,\s*scan_out\b|\bscan_out,\s*)/$$1/; s/^(\s*)output (\[7:0\] )?scan_out;/$$1wire $$2scan_out;/m' \
	        $${side#*:} > $1/in/$${side%%:*}.v; \
	done
	@{ echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
	  echo "verilog_design1_top: dsfec"; \
	  echo "verilog_design2_top: dsfec"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$4,'$(lib)')))]"; \
	  echo "mode: replace"; \
	  echo "clock: [clk_core, clk_word, clk_ring]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: [TAPCELL_ASAP7_75t_R]"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: report.json"; } > $1/job.yaml
	@cd $$(realpath $1) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -n 5 eqcheck.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence not proved (exit $$status), log in $1/eqcheck.log"; exit 1; fi
endef

empty :=
space := $(empty) $(empty)
comma := ,
