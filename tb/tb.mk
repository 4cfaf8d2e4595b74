# =============================================================================
# tb.mk    Verilator builds and runs of the testbenches
# =============================================================================

TB_BUILD   := build/tb
TB_THREADS := 4
VERILATOR  ?= verilator

KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_MODELS  := $(KIT_VERILOG)/sg13g2_stdcell.v \
               $(KIT_VERILOG)/sg13g2_udp.v \
               $(KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
               $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(KIT_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
               $(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# RTL lists come from the design files, so that the benches build what sign-off builds
design_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

TOP_TB_FILES    := tb/fdc_tb_ahb_master.sv tb/fdc_tb_jtag_driver.sv tb/fdc_tb_sample_driver.sv \
                   tb/fdc_tb_symbol_monitor.sv tb/fdc_tb_scenario.sv tb/fdc_top_tb.sv
ENGINE_TB_FILES := tb/fdc_engine_tb.sv
FAULT_TB_FILES  := tb/fdc_engine_fault_tb.sv

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -DFUNCTIONAL --assert -j $(TB_THREADS) --build-jobs $(TB_THREADS) -O2

TOP_RUNS    := "+test=workload" "+test=single_branch" "+test=idle" "+test=modulation" \
               "+test=mode_change +case=fade +seed=1" "+test=mode_change +case=modes +seed=2" \
               "+test=resets +seed=3" "+test=reset_crossing +seed=4" "+test=ahb_weights +seed=5" \
               "+test=mbist" "+test=load" "+test=framing" "+test=counter_saturation"
ENGINE_RUNS := "+test=workload" "+test=forward" "+test=inverse" "+test=patterns" \
               "+test=release +seed=1" "+test=release +seed=2" "+test=bist"
FAULT_RUNS  := "+test=bist_faults"

.PHONY: bench bench-top bench-engine bench-engine-model bench-long

bench: bench-engine bench-top

# -----------------------------------------------------------------------------
# Builds
# -----------------------------------------------------------------------------

$(TB_BUILD)/top/Vfdc_top_tb: $(TOP_TB_FILES) $(call design_files,fdc_top) designs/fdc_top.json
	mkdir -p $(TB_BUILD)/top
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module fdc_top_tb -Mdir $(TB_BUILD)/top -o Vfdc_top_tb \
	    $(KIT_MODELS) $(call design_files,fdc_top) $(TOP_TB_FILES) > $(TB_BUILD)/top/build.log 2>&1 \
	    || (tail -40 $(TB_BUILD)/top/build.log; exit 1)

$(TB_BUILD)/engine/Vfdc_engine_tb: $(ENGINE_TB_FILES) $(call design_files,fdc_engine) designs/fdc_engine.json
	mkdir -p $(TB_BUILD)/engine
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module fdc_engine_tb -Mdir $(TB_BUILD)/engine -o Vfdc_engine_tb \
	    $(KIT_MODELS) $(call design_files,fdc_engine) $(ENGINE_TB_FILES) > $(TB_BUILD)/engine/build.log 2>&1 \
	    || (tail -40 $(TB_BUILD)/engine/build.log; exit 1)

# The fault bench binds into the SRAM models, which sign-off's bench may not
# do, so it stays out of designs/fdc_engine.json and runs only here.
$(TB_BUILD)/engine_fault/Vfdc_engine_fault_tb: $(FAULT_TB_FILES) $(call design_files,fdc_engine) designs/fdc_engine.json
	mkdir -p $(TB_BUILD)/engine_fault
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module fdc_engine_fault_tb -Mdir $(TB_BUILD)/engine_fault -o Vfdc_engine_fault_tb \
	    $(KIT_MODELS) $(call design_files,fdc_engine) $(FAULT_TB_FILES) > $(TB_BUILD)/engine_fault/build.log 2>&1 \
	    || (tail -40 $(TB_BUILD)/engine_fault/build.log; exit 1)

# The engine bench again, with the project's two-port SRAM model in place of
# the kit's, as sign-off's bench builds it
ENGINE_MODEL_SRAMS := $(KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                      $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                      tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv

$(TB_BUILD)/engine_model/Vfdc_engine_tb: $(ENGINE_TB_FILES) $(ENGINE_MODEL_SRAMS) $(call design_files,fdc_engine) designs/fdc_engine.json
	mkdir -p $(TB_BUILD)/engine_model
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module fdc_engine_tb -Mdir $(TB_BUILD)/engine_model -o Vfdc_engine_tb \
	    $(KIT_VERILOG)/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_udp.v $(ENGINE_MODEL_SRAMS) \
	    $(call design_files,fdc_engine) $(ENGINE_TB_FILES) > $(TB_BUILD)/engine_model/build.log 2>&1 \
	    || (tail -40 $(TB_BUILD)/engine_model/build.log; exit 1)

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# Each run passes when its last line is BENCH PASS and no line says BENCH FAIL.
define run_bench
	@status=0; \
	for args in $(2); do \
	    name=$$(echo $$args | tr -d '+' | tr ' =' ',_'); \
	    start=$$(date +%s%N); \
	    timeout 120 $(1) $$args +period_ns=7.5 > $(dir $(1))run_$$name.log 2>&1; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    if grep -q "BENCH FAIL" $(dir $(1))run_$$name.log \
	       || ! grep -v '^- ' $(dir $(1))run_$$name.log | tail -1 | grep -qx "BENCH PASS"; then \
	        printf "FAIL  %-40s %6d ms\n" "$$args" $$milliseconds; \
	        grep "BENCH FAIL\|Assertion\|%Error" $(dir $(1))run_$$name.log | head -8; \
	        status=1; \
	    else \
	        printf "pass  %-40s %6d ms\n" "$$args" $$milliseconds; \
	    fi; \
	done; \
	exit $$status
endef

bench-top: $(TB_BUILD)/top/Vfdc_top_tb
	$(call run_bench,$(TB_BUILD)/top/Vfdc_top_tb,$(TOP_RUNS))

bench-engine: $(TB_BUILD)/engine/Vfdc_engine_tb $(TB_BUILD)/engine_fault/Vfdc_engine_fault_tb
	$(call run_bench,$(TB_BUILD)/engine/Vfdc_engine_tb,$(ENGINE_RUNS))
	$(call run_bench,$(TB_BUILD)/engine_fault/Vfdc_engine_fault_tb,$(FAULT_RUNS))

# Every run of designs/fdc_engine.json, the stuck-bit runs included
bench_runs = $(shell $(PYTHON) -c 'import json; print(" ".join(chr(34) + a + chr(34) for a in json.load(open("designs/$(1).json"))["bench"]["plusargs"]))')

bench-engine-model: $(TB_BUILD)/engine_model/Vfdc_engine_tb
	$(call run_bench,$(TB_BUILD)/engine_model/Vfdc_engine_tb,$(call bench_runs,fdc_engine))

# 100 blocks at full load, outside sign-off
bench-long: $(TB_BUILD)/top/Vfdc_top_tb
	$(call run_bench,$(TB_BUILD)/top/Vfdc_top_tb,"+test=long")
