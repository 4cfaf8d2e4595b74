# =============================================================================
# setup.tcl    Transform engine flow settings
# =============================================================================

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set block_srams  {RM_IHPSG13_2P_256x32_c2_bm_bist}
set block_lefs   {}
set block_libs   [dict create slow {} fast {}]
set block_sdc    [file join [file dirname [info script]] flow.sdc]
set hardened_parameters {}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set die_width    1480.32
set die_height   750.12

set min_signal_layer Metal2
set max_signal_layer Metal5

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_enable  scan_en
set scan_chains  {
    {scan_in[0] scan_out[0] clk}
    {scan_in[1] scan_out[1] clk}
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density 0.60

# The routability mode raised the target density to 0.97 and 1.02 before it
# reverted, and the timing mode to 1.07, so bins above the banks' pins and
# at the pin column's mouth held 90 to 98% of their area after the tree
# stage, where detailed routing of engine_clk_2 stalled (most violations
# of its second iteration at the column's mouth). With the cap at 0.85,
# bins over 90% fell from 146 to 31 at placement, at WNS +0.034 ns
# (probe engine_cap_probe, from the floorplan of engine_clk_2).
set place_max_density 0.85

# Setup is not repaired on global routes here. The engine's global routes
# keep about 75 overflows in gcells of no capacity at the pin column's
# mouth, which the detailed router clears, and with them the repair's
# incremental global routing stopped (GRT-0232, engine_clk_2).
set route_repair_setup 0
