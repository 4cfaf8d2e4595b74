# =============================================================================
# Makefile    Build, test and implementation entry points
# =============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff

.PHONY: all test model-check vectors function clean views

all: test

# -----------------------------------------------------------------------------
# Test command of the README
# -----------------------------------------------------------------------------

# The model checks count as one test, every bench run as one, and the
# weight bank's reset structure and the engine's gate-enable flags one
# each. A bench that fails to build counts as a failure even though it
# printed no run.
test:
	@mkdir -p build
	@passed=0; failed=0; \
	if $(PYTHON) -m unittest discover -s model -t . > build/test_model.log 2>&1; then \
	    passed=$$((passed + 1)); echo "pass  model checks"; \
	else \
	    failed=$$((failed + 1)); echo "FAIL  model checks"; tail -20 build/test_model.log; \
	fi; \
	if ! $(MAKE) --no-print-directory -k bench-engine bench-engine-model bench-top > build/test_bench.log 2>&1; then bench_status=1; else bench_status=0; fi; \
	grep -E "^(pass|FAIL) |BENCH FAIL|Assertion|%Error" build/test_bench.log; \
	passed=$$((passed + $$(grep -c "^pass " build/test_bench.log))); \
	failed=$$((failed + $$(grep -c "^FAIL " build/test_bench.log))); \
	if [ $$bench_status -ne 0 ] && [ $$failed -eq 0 ]; then failed=1; tail -20 build/test_bench.log; fi; \
	if $(MAKE) --no-print-directory check-weight-reset > build/test_weight_reset.log 2>&1; then \
	    passed=$$((passed + 1)); echo "pass  weight bank reset structure"; \
	else \
	    failed=$$((failed + 1)); echo "FAIL  weight bank reset structure"; tail -20 build/test_weight_reset.log; \
	fi; \
	if $(MAKE) --no-print-directory check-gate-enable > build/test_gate_enable.log 2>&1; then \
	    passed=$$((passed + 1)); echo "pass  engine gate-enable flags"; \
	else \
	    failed=$$((failed + 1)); echo "FAIL  engine gate-enable flags"; tail -20 build/test_gate_enable.log; \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# -----------------------------------------------------------------------------
# Model and vectors
# -----------------------------------------------------------------------------

model-check:
	$(PYTHON) -m unittest discover -s model -t .

vectors:
	$(PYTHON) -m model.vectors

# -----------------------------------------------------------------------------
# Verification and implementation
# -----------------------------------------------------------------------------

-include tb/tb.mk
include flow/flow.mk
include flow/handoff.mk
-include $(wildcard checks/*.mk)

# signoff's function checks, each run in its own folder
function:
	$(SIGNOFF) run signoff/fdc_engine.toml --only lock,design,bench --out build/signoff/fdc_engine.function
	$(SIGNOFF) run signoff/fdc_top.toml --only lock,design,bench --out build/signoff/fdc_top.function

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Both levels to GDS, the sign-off command on each, then the project's own
# checks. Every step runs even when an earlier one fails, and the target
# fails if any did.
SIGNOFF_CHECKS := check-scan-shift check-four-state check-netlist-bist \
                  check-power check-sram-enable check-flat-timing \
                  check-engine-model check-ir check-tm2

.PHONY: signoff signoff-engine signoff-top signoff-checks

signoff-engine: build/fdc_engine/$(fdc_engine_FINAL).gds fdc_engine-views
	$(SIGNOFF) run signoff/fdc_engine.toml

signoff-top: build/fdc_top/$(fdc_top_FINAL).gds
	$(SIGNOFF) run signoff/fdc_top.toml

signoff-checks:
	$(MAKE) -k $(SIGNOFF_CHECKS)

signoff:
	@status=0; \
	for target in signoff-engine signoff-top signoff-checks; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

clean:
	rm -rf build/*
