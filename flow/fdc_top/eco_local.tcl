# =============================================================================
# eco_local.tcl    Top-level edits of the local ECO rounds
# =============================================================================

# Repair buffers drive some of the top's SRAM data inputs from far off,
# and the common rule above sizes drivers up to buf_8 only. After 10_eco
# of top_clk_3, sign-off read u_sram_weight A_DIN[62] at 0.6044 ns against
# its limit of 0.5952 ns, driven by a buf_8 about 400 um from the pin.
# Sizing that buffer to buf_16 made it worse (0.836 ns, with the buffer
# legalised 37 um further from the pin), so such a pin now gets a buffer
# of its own beside it: the long wire is then the old driver's, and the
# pin's own net is short.
set sram_pin_buffers 0
foreach pin [get_pins -of_objects [get_cells -filter "is_memory"] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < 0.8 * 0.5952} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $pin -location [list $x $y] \
        -buffer_name sram_pin_buf_$sram_pin_buffers -net_name sram_pin_net_$sram_pin_buffers
    puts [format "eco_local: %s at %.3f ns, a buf_8 beside it" [get_full_name $pin] $slew]
    incr sram_pin_buffers
}
