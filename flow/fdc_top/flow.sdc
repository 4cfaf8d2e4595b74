# =============================================================================
# flow.sdc    Top-level constraints, placement and repair
# =============================================================================

set fdc_mode flow

# Before the tree, the constraints give clk the engines' clock tree path
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
    set ::block_tree_path [block_clock_tree_path]
}
source [file join [file dirname [info script]] constraints.sdc]
