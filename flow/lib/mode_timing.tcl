# =============================================================================
# mode_timing.tcl    Placed timing in one sign-off mode
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage $::env(FDC_STAGE)
set mode  $::env(FDC_MODE)
read_db $build_dir/$stage.odb
read_libraries
set_parasitics
estimate_parasitics -placement

# The flow's own mode leaves the scan enable free and so times shift paths
# at the functional period. Each sign-off mode is read in its own session.
# Placement precedes the tree: a level with hardened blocks gives clk their
# clock tree path there, as its flow does (flow/fdc_top/flow.sdc).
if {[info commands block_clock_tree_path] ne ""} {
    set ::block_tree_path [block_clock_tree_path]
}
read_constraints $block_dir/$mode.sdc

utl::redirectFileBegin $build_dir/reports/${stage}_$mode.rpt
puts "== $block $stage $mode"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 3
utl::redirectFileEnd
