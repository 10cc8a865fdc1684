# Setup at SS in func mode with the reserve load of a later metal-only ECO
# on every register output net and D net (flow/reserve_load.tcl). It reads
# the routed block as it stands and starts no layout stage, so a copy of a
# routed build given as BUILD is only read.
RESERVE_DIR ?= $(BUILD)-reserve
# Empty keeps the reserve of flow/reserve_load.tcl, in fF
RESERVE_LOAD ?=
RESERVE_SETTING = $(if $(RESERVE_LOAD),RESERVE_LOAD=$(RESERVE_LOAD))

.PHONY: reserve-timing reserve-case

reserve-timing: $(MEMORIES)
	@for file in $(FINAL_DB) $(FINAL_DIR)/final.spef; do test -s $$file || { echo "reserve-timing: no $$file, which make final builds"; exit 1; }; done
	@mkdir -p $(RESERVE_DIR) && rm -f $(RESERVE_DIR)/reserve.txt
	$(call lay_out_status,scripts/reserve_timing.tcl,$(RESERVE_DIR),$(LAYOUT_VARIABLES) ROUTED_DB=$(FINAL_DB) \
	    SPEF=$(FINAL_DIR)/final.spef $(RESERVE_SETTING))
	@grep '^reserve:' $(RESERVE_DIR)/stdout.txt || true
	@test "$$(cat $(RESERVE_DIR)/status)" = 0 || { test -s $(RESERVE_DIR)/reserve.txt \
	    || grep -E '^(Error|\[ERROR)' $(RESERVE_DIR)/stdout.txt | tail -n 5; \
	    echo "reserve-timing: failed, log in $(RESERVE_DIR)/stage.log"; exit 1; }

# Failing case: the worst path of release 1.3's routed block under the
# reserve, cut out with its wires. It must pass without the load and fail
# with it, so that the load alone is seen to fail it.
RESERVE_CASE := tests/cases/reserve_timing
RESERVE_CASE_DIR ?= build/reserve_case
RESERVE_CASE_VARIABLES = SDC=$(RESERVE_CASE)/case.sdc SRAM_LIBERTY=$(call sram_view,liberty) \
    ROUTED_DB=$(RESERVE_CASE_DIR)/layout/case.odb SPEF=$(RESERVE_CASE)/case.spef

reserve-case: $(MEMORIES)
	@rm -rf $(RESERVE_CASE_DIR) && mkdir -p $(RESERVE_CASE_DIR)/layout $(RESERVE_CASE_DIR)/unloaded $(RESERVE_CASE_DIR)/loaded
	$(call lay_out,$(RESERVE_CASE)/build.tcl,$(RESERVE_CASE_DIR)/layout,$(LAYOUT_VARIABLES) CASE_NETLIST=$(RESERVE_CASE)/case.v)
	$(call lay_out,scripts/reserve_timing.tcl,$(RESERVE_CASE_DIR)/unloaded,$(RESERVE_CASE_VARIABLES) RESERVE_LOAD=0)
	@grep -q ': PASS$$' $(RESERVE_CASE_DIR)/unloaded/reserve.txt \
	    || { echo "reserve-case: FAIL, the case misses the floor without the reserve load"; exit 1; }
	$(call lay_out_status,scripts/reserve_timing.tcl,$(RESERVE_CASE_DIR)/loaded,$(RESERVE_CASE_VARIABLES))
	@if [ "$$(cat $(RESERVE_CASE_DIR)/loaded/status)" = 0 ]; then \
	    echo "reserve-case: FAIL, the check passed the case with the reserve load"; exit 1; fi
	@grep -q ': FAIL$$' $(RESERVE_CASE_DIR)/loaded/reserve.txt 2>/dev/null \
	    || { grep -E '^(Error|\[ERROR)' $(RESERVE_CASE_DIR)/loaded/stdout.txt | tail -n 3; \
	         echo "reserve-case: FAIL, the check could not time the case, log in $(RESERVE_CASE_DIR)/loaded/stdout.txt"; exit 1; }
	@echo "reserve-case: without the load $$(sed 's/^reserve: //' $(RESERVE_CASE_DIR)/unloaded/reserve.txt)"
	@echo "reserve-case: with the load $$(sed 's/^reserve: //' $(RESERVE_CASE_DIR)/loaded/reserve.txt), as it must"
