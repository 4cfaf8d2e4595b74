# =============================================================================
# eco2.tcl    ECO round on the routed database
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# The top takes this round twice, first on global routes straight from its
# final stage (7_eco) and then on sign-off's extraction of that (8_eco).
set eco_from  $::env(FDC_ECO_FROM)
set eco_stage $::env(FDC_ECO_STAGE)
read_db $build_dir/$eco_from.odb
read_libraries
set_parasitics
set ::clock_tree_built 1
read_constraints $block_dir/func.sdc
set_dont_use $kit_dont_use

# On sign-off's extraction of the stage that the round starts from,
# placement estimates go in first and the extraction over them, so that
# nets which the repairs create or change get an estimate, while every
# other net keeps the extraction. With the extraction alone such nets had
# no wire at all (EST-0027), and new buffers came out of routing with loads
# up to 290 fF. Edits made straight in the database leave the estimator
# inconsistent (EST-0104) until both are read again.
#
# The top repairs on global routes. Its nets detour around the engines,
# which block Metal1 to TopMetal1, and placement estimates missed that by
# 1.4 times on nets over 50 fF, while the global routes came within 1.2
# times of the extraction (1.0 over all nets).
set eco_source $::env(FDC_ECO_SOURCE)
proc read_eco_parasitics {} {
    set spef_dir $::env(FDC_ECO_SPEF)
    estimate_parasitics -placement
    read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
    read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef
}
if {$eco_source eq "extraction"} {
    read_eco_parasitics
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

# Every signal wire is taken up and the design routed again from a fresh
# global route. Taking up only the wires around the edits left pins without
# an access point (DRT-1231), and incremental global routing refuses the
# mixed parasitics above (EST-0104).
set nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr nets
}
puts "eco2: wires of $nets nets taken up"
remove_fillers
source $flow_lib/diodes.tcl
keep_diode_nets $kit_antenna_cell 8
source $flow_lib/groute.tcl

if {$eco_source eq "global_route"} {
    global_route -allow_congestion
    set_parasitics $rc_scale_global
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    global_route -start_incremental
}

source $block_dir/eco2.tcl

read_constraints $block_dir/shift.sdc
repair_timing -hold -hold_margin $eco_hold_margin
read_constraints $block_dir/func.sdc

# A hold buffer can land on a long net, so loads and slews are repaired
# once more, and hold after that.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin $eco_hold_margin

adopt_group_buffers
detailed_placement
if {$eco_source eq "global_route"} {
    global_route -end_incremental -allow_congestion
} else {
    global_route -allow_congestion
}

# On global routes, diodes go in first and the drivers are repaired with
# the diodes in place. Where overflow is left, the repair's own reroute can
# stop (GRT-0232) after its diodes are in, and the global routes are then
# made afresh. On the extraction, whose mixed parasitics the estimator
# refuses here (EST-0104), antennas wait for the detailed routes.
if {$eco_source eq "global_route"} {
    if {[catch {repair_antennas -iterations 5 -ratio_margin 30} message]} {
        puts "eco2: antenna repair stopped: $message"
        global_route -allow_congestion
    }
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    adopt_group_buffers
    detailed_placement
    global_route -end_incremental -allow_congestion
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# -----------------------------------------------------------------------------
# Route and finish
# -----------------------------------------------------------------------------

set eco_script eco2
source $flow_lib/eco_finish.tcl
