# Mask list of a metal-only ECO against the release it changes
# Every rule reads GDS files as they stand and starts no layout stage.

BUILD ?= build/dsfec
ECO_BUILD ?= build/dsfec_eco
PYTHON ?= python3

MASK_BEFORE ?= $(BUILD)/hold_repair/final.gds
MASK_AFTER ?= $(ECO_BUILD)/eco/final.gds
MASK_LIST ?= $(ECO_BUILD)/eco/mask_list.rst

# The ECO routes below M6 and may reach the cells' pins on M1, so these
# layers may change, with their pin and label datatypes. M6 to M9, V5 to
# V8 and every front-end layer must come out identical.
MASK_ALLOWED ?= M1,M2,M3,M4,M5,V0,V1,V2,V3,V4

MASK_LIST_RUN = $(PYTHON) scripts/mask_list.py --platform $(FLOW_HOME)/platforms/asap7 --top dsfec

.PHONY: mask-list mask-list-same mask-list-case

mask-list:
	@test -s $(MASK_BEFORE) || { echo "mask-list: no $(MASK_BEFORE), which make gds builds"; exit 1; }
	@test -s $(MASK_AFTER) || { echo "mask-list: no $(MASK_AFTER), which make eco-final builds"; exit 1; }
	@mkdir -p $(dir $(MASK_LIST))
	$(MASK_LIST_RUN) --before $(MASK_BEFORE) --after $(MASK_AFTER) --allow $(MASK_ALLOWED) --out $(MASK_LIST)

# Cases of the mask list on the release's GDS. Against itself it must list
# no layer. Against a copy with one M7 wire moved it must list M7 alone and
# fail the allowed layers.
MASK_CASE_DIR ?= build/checks/mask_list
MASK_CASE_LAYER := 70/0
MASK_CASE_NAME := M7

mask-list-same:
	@test -s $(MASK_BEFORE) || { echo "mask-list-same: no $(MASK_BEFORE), which make gds builds"; exit 1; }
	@mkdir -p $(MASK_CASE_DIR)
	@$(MASK_LIST_RUN) --before $(MASK_BEFORE) --after $(MASK_BEFORE) --allow $(MASK_ALLOWED) \
	    --out $(MASK_CASE_DIR)/same.rst > $(MASK_CASE_DIR)/same.log 2>&1; status=$$?; \
	    cat $(MASK_CASE_DIR)/same.log; \
	    if [ $$status -ne 0 ]; then echo "mask-list-same: FAIL, the mask list stopped with status $$status"; exit 1; fi; \
	    grep -qE '^mask list: 0 of [1-9][0-9]* layers changed: none$$' $(MASK_CASE_DIR)/same.log \
	        || { echo "mask-list-same: FAIL, the release against itself lists a change"; exit 1; }; \
	    if grep -q '^mask list: labels alone changed' $(MASK_CASE_DIR)/same.log; then \
	        echo "mask-list-same: FAIL, the release against itself lists a label change"; exit 1; fi
	@echo "mask-list-same: the release against itself changes no layer"

mask-list-case:
	@test -s $(MASK_BEFORE) || { echo "mask-list-case: no $(MASK_BEFORE), which make gds builds"; exit 1; }
	@mkdir -p $(MASK_CASE_DIR)
	$(PYTHON) tests/cases/mask_list/edit_one_shape.py --gds $(MASK_BEFORE) --top dsfec --layer $(MASK_CASE_LAYER) \
	    --shift-um 0.1 --out $(MASK_CASE_DIR)/edited.gds
	@$(MASK_LIST_RUN) --before $(MASK_BEFORE) --after $(MASK_CASE_DIR)/edited.gds --allow $(MASK_ALLOWED) \
	    --out $(MASK_CASE_DIR)/edited.rst > $(MASK_CASE_DIR)/edited.log 2>&1; status=$$?; \
	    cat $(MASK_CASE_DIR)/edited.log; \
	    if [ $$status -ne 1 ]; then echo "mask-list-case: FAIL, the mask list ended with status $$status"; exit 1; fi; \
	    grep -qE '^mask list: 1 of [1-9][0-9]* layers changed: $(MASK_CASE_NAME) \($(MASK_CASE_LAYER)\)$$' \
	        $(MASK_CASE_DIR)/edited.log \
	        || { echo "mask-list-case: FAIL, the list does not name $(MASK_CASE_NAME) alone"; exit 1; }; \
	    grep -qxF 'mask list: changed outside the allowed layers: $(MASK_CASE_NAME) ($(MASK_CASE_LAYER))' \
	        $(MASK_CASE_DIR)/edited.log \
	        || { echo "mask-list-case: FAIL, the allowed layers did not stop $(MASK_CASE_NAME)"; exit 1; }; \
	    if grep -q '^mask list: labels alone changed' $(MASK_CASE_DIR)/edited.log; then \
	        echo "mask-list-case: FAIL, the edited copy lists a label change"; exit 1; fi
	@echo "mask-list-case: the moved $(MASK_CASE_NAME) wire is listed alone and fails the allowed layers"
