# Simulator runs of the hand-off reports

REPORT_BENCH_TOP := dsfec_tb
REPORT_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["files"])')
REPORT_TB_FILES = $(shell $(PYTHON) -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["bench"]["files"])')
REPORT_RUNS = $(shell $(PYTHON) -c 'import json; print(*[r.replace(" ", ",") for r in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]])')
REPORT_PERIOD = $(shell $(PYTHON) -c 'import json; print(*[c["period_ns"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"] if c["port"] == "clk_core"])')
REPORT_SIMULATOR = $(shell $(TWO_STATE) --version 2>&1 | head -n 1)
ACTIVITY_SIMULATOR = $(shell $(SIM_TOOL) --version 2>&1 | head -n 1)

# The sustained workload is the first bench run of the design file.
WORKLOAD_RUN = $(firstword $(REPORT_RUNS))

# $(call latency_runs,LOG_DIR)
# Every bench run on the RTL, a log each as TEST.log. A run that fails keeps
# its log, and the latency report then fails on it.
define latency_runs
	@rm -rf $1 && mkdir -p $1
	$(TWO_STATE) --binary --timing -j $(SIM_THREADS) --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style \
	    --top-module $(REPORT_BENCH_TOP) -Mdir $1/obj $(addprefix -v ,$(CELL_MODELS)) $(addprefix -D,$(DESIGN_DEFINES)) tb/fakeram_32x46.sv $(REPORT_RTL_FILES) $(REPORT_TB_FILES) \
	    > $1/build.log 2>&1 || { tail -n 20 $1/build.log; echo "latency: two-state build failed, log in $1/build.log"; exit 1; }
	@for run in $(REPORT_RUNS); do \
	    test=$$(echo $$run | sed 's/.*+test=\([^,]*\).*/\1/'); \
	    $1/obj/V$(REPORT_BENCH_TOP) $$(echo $$run | tr ',' ' ') +period_ns=$(REPORT_PERIOD) > $1/$$test.log 2>&1; \
	    echo "$$test: exit $$?, $$(grep -c '^LATENCY ' $1/$$test.log) codewords listed"; \
	done
endef

# $(call workload_activity,OUT_DIR,NETLIST)
# The sustained workload on a routed netlist in the four-state simulator,
# with the kit's cell models, and every net of the block over the whole run
# in OUT_DIR/workload.vcd (about 8 GB). The bench has no dump of its own, so
# a small top holds it and starts the dump. Verilator is not used here: on
# the routed netlist with the kit's models the bench's last capture of the
# ring counters failed in it, and the same run passes in this simulator.
define workload_activity
	@rm -rf $1 && mkdir -p $1
	@printf '%s\n' '`timescale 1ns/1fs' 'module activity_top;' '  $(REPORT_BENCH_TOP) bench ();' '  initial begin' \
	    '    $$dumpfile("$1/workload.vcd");' '    $$dumpvars(1, bench.dut);' '  end' 'endmodule' > $1/activity_top.sv
	$(SIM_TOOL) sim --threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify --top activity_top \
	    $(addprefix -v ,$(NETLIST_MODELS)) tb/fakeram_32x46.sv $2 $(REPORT_TB_FILES) $1/activity_top.sv \
	    $(subst $(comma), ,$(WORKLOAD_RUN)) +period_ns=$(REPORT_PERIOD) > $1/run.log 2>&1 \
	    && grep -q '^BENCH PASS' $1/run.log && test -s $1/workload.vcd \
	    || { grep -E 'ERROR|BENCH|rror' $1/run.log | head -n 10; echo "activity: workload run failed, log in $1/run.log"; exit 1; }
	@grep '^SUMMARY' $1/run.log
endef
