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

# Setup is not repaired on global routes here. The engine's global routes
# keep about 75 overflows in gcells of no capacity at the pin column's
# mouth, which the detailed router clears, and with them the repair's
# incremental global routing stopped (GRT-0232, engine_clk_2).
set route_repair_setup 0
