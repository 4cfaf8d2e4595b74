# =============================================================================
# gate_enable.mk    Engine flags that only open clock gates
# =============================================================================

GATE_ENABLE_BUILD ?= build/checks/gate_enable
GATE_ENABLE_DIR   := checks/gate_enable

.PHONY: check-gate-enable
check-gate-enable:
	@mkdir -p $(GATE_ENABLE_BUILD)
	@rm -f $(GATE_ENABLE_BUILD)/fdc_engine.json $(GATE_ENABLE_BUILD)/gate_enable.rpt
	@rtl=$$($(PYTHON) -c "import json; print(' '.join(json.load(open('designs/fdc_engine.json'))['files']))") \
	    || { echo "FAIL  check-gate-enable: cannot read designs/fdc_engine.json"; exit 1; }; \
	GATE_ENABLE_RTL="$$rtl" GATE_ENABLE_OUT=$(GATE_ENABLE_BUILD) \
	    yosys -q -l $(GATE_ENABLE_BUILD)/yosys.log -c $(GATE_ENABLE_DIR)/gate_enable.tcl > /dev/null 2>&1 \
	    || { grep "ERROR" $(GATE_ENABLE_BUILD)/yosys.log | head -10; echo "FAIL  check-gate-enable: yosys"; exit 1; }; \
	$(PYTHON) $(GATE_ENABLE_DIR)/gate_enable.py --json $(GATE_ENABLE_BUILD)/fdc_engine.json \
	    > $(GATE_ENABLE_BUILD)/gate_enable.rpt 2>&1; \
	status=$$?; cat $(GATE_ENABLE_BUILD)/gate_enable.rpt; \
	if [ $$status -ne 0 ] || ! grep -qx "GATE_ENABLE PASS" $(GATE_ENABLE_BUILD)/gate_enable.rpt; then \
	    echo "FAIL  check-gate-enable"; exit 1; \
	fi; \
	echo "pass  check-gate-enable"
