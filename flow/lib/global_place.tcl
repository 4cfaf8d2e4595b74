# =============================================================================
# global_place.tcl    Stage 3.1: global placement and scan chains
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_lib/scan.tcl

load_stage 2_floorplan
set_dont_use $kit_dont_use

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

# A level may cap the density that the routability mode raises its target
# to (place_max_density in its setup.tcl).
set density_cap {}
if {[info exists place_max_density]} {
    set density_cap [list -routability_max_density $place_max_density]
}
# The flow sets FDC_GPL_TIMING to 0 only to rerun a stage that stopped
# with RSZ-2008 (flow.mk, flow_global).
set timing_driven {-timing_driven}
if {[info exists ::env(FDC_GPL_TIMING)] && $::env(FDC_GPL_TIMING) == 0} {
    set timing_driven {}
    puts "flow: global placement without timing weights"
}
global_placement -density $place_density -pad_left 1 -pad_right 1 \
    {*}$timing_driven -routability_driven {*}$density_cap

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Chains are stitched by location once the registers have places, and the
# port buffers follow so that the scan ports get theirs too.
scan_stitch $scan_chains $build_dir/reports/scan_chains.txt
buffer_ports

# Port buffers join the port registers where a level keeps them in a
# region of their own.
foreach group [[ord::get_db_block] getGroups] {
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                $group addInst $inst
            }
        }
    }
}

estimate_parasitics -placement
save_stage 3_1_global
report_stage 3_1_global
