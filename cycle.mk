# Cycle count of the input FIFO and its read bursts over whole frames, at
# both speed grades with the burst start level and status delay that
# rtl/dsfec.sv sets for each
CYCLE_DIR ?= build/cycle_count
CYCLE_CASES := $(wildcard tests/cases/cycle_count/*.txt)
PYTHON ?= python3

.PHONY: cycle-count cycle-count-cases

cycle-count:
	@mkdir -p $(CYCLE_DIR)
	@$(PYTHON) scripts/cycle_count.py --rtl rtl/dsfec.sv > $(CYCLE_DIR)/cycle_count.log 2>&1; status=$$?; \
	    grep -E '^[0-9.]+ MHz at level ' $(CYCLE_DIR)/cycle_count.log; tail -n 1 $(CYCLE_DIR)/cycle_count.log; \
	    if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(CYCLE_DIR)/cycle_count.log)" != "CYCLE COUNT PASS" ]; then \
	        echo "cycle-count: failed, every case in $(CYCLE_DIR)/cycle_count.log"; exit 1; fi

# Each case file holds a comment, the script's arguments and the reason that
# its FAIL line must give
cycle-count-cases:
	@test -n "$(CYCLE_CASES)" || { echo "cycle-count-cases: no case in tests/cases/cycle_count"; exit 1; }
	@mkdir -p $(CYCLE_DIR)
	@for file in $(CYCLE_CASES); do \
	    name=$$(basename $$file .txt); \
	    arguments=$$(sed -n 's/^arguments: //p' $$file); \
	    reason=$$(sed -n 's/^reason: //p' $$file); \
	    if [ -z "$$arguments" ] || [ -z "$$reason" ]; then echo "cycle-count-cases: $$file has no arguments or reason line"; exit 1; fi; \
	    $(PYTHON) scripts/cycle_count.py --rtl rtl/dsfec.sv $$arguments > $(CYCLE_DIR)/$$name.log 2>&1; status=$$?; \
	    verdict=$$(tail -n 1 $(CYCLE_DIR)/$$name.log); \
	    echo "$$name: $$verdict"; \
	    case "$$verdict" in \
	        "CYCLE COUNT FAIL: "*"$$reason"*) ;; \
	        *) echo "cycle-count-cases: $$name did not fail with '$$reason'"; exit 1 ;; \
	    esac; \
	    if [ $$status -ne 1 ]; then echo "cycle-count-cases: $$name exited with $$status, not 1"; exit 1; fi; \
	done
	@echo "cycle-count-cases: every case fails with its reason"
