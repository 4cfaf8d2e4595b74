# =============================================================================
# gate_enable.tcl    Word-level fdc_engine netlist for the gate-enable check
# =============================================================================

yosys -import

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# The clock gates stay black boxes, so that a path into one ends at its pins
read_liberty -lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -lib $sram_lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_slang --top fdc_engine -G BUTTERFLIES=2 --ignore-assertions --blackboxed-module fdc_clock_gate {*}$::env(GATE_ENABLE_RTL)
hierarchy -check -top fdc_engine

yosys proc
yosys memory
yosys flatten
yosys opt_clean

write_json $::env(GATE_ENABLE_OUT)/fdc_engine.json
