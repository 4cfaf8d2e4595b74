# =============================================================================
# weight_reset.tcl    Word-level fdc_top netlist for the weight-bank reset check
# =============================================================================

yosys -import

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# -----------------------------------------------------------------------------
# Read
# -----------------------------------------------------------------------------

# Cells and SRAMs stay black boxes with the pin directions of their Liberty
# views, and the engine is a black box as in the flow's top synthesis.
read_liberty -lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty -lib $sram_lib/${master}_slow_1p08V_125C.lib
}
read_slang --top fdc_top --ignore-assertions --blackboxed-module fdc_engine {*}$::env(WEIGHT_RESET_RTL)
hierarchy -check -top fdc_top

# -----------------------------------------------------------------------------
# Elaborate
# -----------------------------------------------------------------------------

# No optimization beyond unused-wire removal, so that every register keeps
# the reset that the RTL gives it. Register arrays become plain flip-flops.
yosys proc
yosys memory
yosys flatten
yosys opt_clean

tee -q -o $::env(WEIGHT_RESET_OUT)/stat.txt stat
write_json $::env(WEIGHT_RESET_OUT)/fdc_top.json
