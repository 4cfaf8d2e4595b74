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

# Setup is repaired again on global-route parasitics before detailed
# routing: with the tree built, paths into the clock gates' enables and the
# reset's recovery arcs were the ones that routing lost (engine_clk_1).
set route_repair_setup 1
