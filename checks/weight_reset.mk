# =============================================================================
# weight_reset.mk    Weight-bank driving registers without asynchronous resets
# =============================================================================

WEIGHT_RESET_BUILD ?= build/checks/weight_reset
WEIGHT_RESET_DIR   := checks/weight_reset
WEIGHT_RESET_YOSYS ?= yosys

# The RTL list is that of designs/fdc_top.json. A failed read, a missing
# macro or a report without its verdict line fails the check.
.PHONY: check-weight-reset
check-weight-reset:
	@mkdir -p $(WEIGHT_RESET_BUILD)
	@rm -f $(WEIGHT_RESET_BUILD)/fdc_top.json $(WEIGHT_RESET_BUILD)/weight_reset.rpt
	@rtl=$$($(PYTHON) -c "import json; print(' '.join(json.load(open('designs/fdc_top.json'))['files']))") \
	    || { echo "FAIL  check-weight-reset: cannot read designs/fdc_top.json"; exit 1; }; \
	WEIGHT_RESET_RTL="$$rtl" WEIGHT_RESET_OUT=$(WEIGHT_RESET_BUILD) \
	    $(WEIGHT_RESET_YOSYS) -q -l $(WEIGHT_RESET_BUILD)/yosys.log -c $(WEIGHT_RESET_DIR)/weight_reset.tcl \
	    > /dev/null 2>&1 \
	    || { grep "ERROR" $(WEIGHT_RESET_BUILD)/yosys.log | head -10; echo "FAIL  check-weight-reset: yosys"; exit 1; }; \
	$(PYTHON) $(WEIGHT_RESET_DIR)/weight_reset.py --json $(WEIGHT_RESET_BUILD)/fdc_top.json \
	    > $(WEIGHT_RESET_BUILD)/weight_reset.rpt 2>&1; \
	status=$$?; cat $(WEIGHT_RESET_BUILD)/weight_reset.rpt; \
	if [ $$status -ne 0 ] || ! grep -qx "WEIGHT_RESET PASS" $(WEIGHT_RESET_BUILD)/weight_reset.rpt; then \
	    echo "FAIL  check-weight-reset"; exit 1; \
	fi; \
	echo "pass  check-weight-reset"
