# =============================================================================
# cts.tcl    Stage 4: clock tree and timing repair
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_lib/rebuffer.tcl

load_stage 3_place
set_dont_use $kit_dont_use

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

source $block_dir/clock.tcl

adopt_group_buffers
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Constraints on the built tree
# -----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which exists
# only now, so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_constraints $block_sdc

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The tree stage moves cells, so slews and loads are repaired again first.
repair_design
size_up_reset_trees sg13g2_buf_8
repair_timing -setup -skip_last_gasp
remove_rebuffer_chains 5
# The chains' removal gave back what the repair had gained (the engine went
# from -0.696 to -1.248 ns, engine_clk_2), so setup is repaired once more
# without them, and chains that this second repair strings are removed too.
repair_timing -setup -skip_last_gasp
remove_rebuffer_chains 5
repair_timing -hold -hold_margin 0.03
adopt_group_buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 4_cts
report_stage 4_cts
report_clock_skew
