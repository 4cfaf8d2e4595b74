# =============================================================================
# eco_local.tcl    Top-level edits of the local ECO rounds
# =============================================================================

# Repair buffers drive some of the top's SRAM data inputs from far off,
# and the common rule above stops at buf_8. After 10_eco of top_clk_3,
# sign-off read u_sram_weight A_DIN[62] at 0.6044 ns against its limit of
# 0.5952 ns, driven by a buf_8 about 400 um from the pin. A buf_8 in
# front of an SRAM input within a fifth of its slew limit is therefore
# sized to buf_16.
foreach pin [get_pins -of_objects [get_cells -filter "is_memory"] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < 0.8 * 0.5952} continue
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} continue
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell ref_name] ne "sg13g2_buf_8"} continue
    replace_cell $cell sg13g2_buf_16
    puts [format "eco_local: %s at %.3f ns, %s sized to buf_16" [get_full_name $pin] $slew [get_full_name $cell]]
}
