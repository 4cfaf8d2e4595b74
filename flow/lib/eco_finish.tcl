# =============================================================================
# eco_finish.tcl    Detailed routing and saving of an ECO round
# =============================================================================

filler_placement $kit_fill_cells
global_connect

set route_args [list -droute_end_iter 64 -verbose 1]
detailed_route -output_drc $build_dir/reports/${eco_stage}_drc.rpt {*}$route_args

# Long nets routed again can break the antenna rules once more, so the
# check and repair repeat on the detailed routes. The repair's own reroute
# marks guides congested where overflow is left, and the detailed router
# then refuses them (DRT-0352), so one more incremental pass writes them
# unmarked. The repair runs with the diode-held nets freed
# (flow/lib/diode_hold.tcl).
source $flow_lib/diode_hold.tcl
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    puts "${eco_script}: antenna round $round, $violations nets"
    if {$violations == 0} break
    remove_fillers
    repair_antennas
    global_route -start_incremental
    global_route -end_incremental -allow_congestion
    filler_placement $kit_fill_cells
    global_connect
    detailed_route -output_drc $build_dir/reports/${eco_stage}_drc.rpt {*}$route_args
}
check_antennas -report_file $build_dir/reports/${eco_stage}_antenna.rpt

save_stage $eco_stage
read_constraints $block_sdc
write_sdc -no_timestamp $build_dir/$eco_stage.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $build_dir/$eco_stage.spef
report_stage $eco_stage
