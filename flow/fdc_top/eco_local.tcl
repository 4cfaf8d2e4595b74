# =============================================================================
# eco_local.tcl    Top-level edits of the local ECO rounds
# =============================================================================

# Pin centre in microns
proc pin_location {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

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
    if {[[sta::sta_to_db_net $net] isDoNotTouch]} {
        puts [format "eco_local: %s at %.3f ns, its net kept as it is" [get_full_name $pin] $slew]
        continue
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $pin -location [pin_location $pin] \
        -buffer_name sram_pin_buf_${eco_stage}_$sram_pin_buffers \
        -net_name sram_pin_net_${eco_stage}_$sram_pin_buffers
    puts [format "eco_local: %s at %.3f ns, a buf_8 beside it" [get_full_name $pin] $slew]
    incr sram_pin_buffers
}

# Drivers near their load limit
# The load repair above estimates each net from its global route, which can
# be far shorter than the detailed route. After 10_eco of top_clk_3,
# sign-off read dly_mem_addr[6] Q (a scan flop, 300 fF limit) at 305.3 fF,
# of which 298 fF was wire: the route ran about 1.1 mm round a spectrum
# SRAM to two repair buffers below it, and the repair changed nothing. So
# each driver within a tenth of its limit on sign-off's extraction gets a
# buf_4 beside it that takes all its loads. The worst 100 pins by slack
# are read.
sta::redirect_string_begin
report_check_types -max_capacitance -max_count 100 -digits 4
set capacitance_report [sta::redirect_string_end]
set load_buffers 0
foreach line [split $capacitance_report \n] {
    if {[regexp {^\s*$|^max capacitance$|^Pin\s+Limit\s+Cap\s+Slack$|^-+$} $line]} continue
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)$} $line -> name limit load slack]} {
        error "eco_local: unparsed line in the capacitance report: $line"
    }
    if {$slack >= 0.1 * $limit} continue
    set driver [sta::find_pin $name]
    if {$driver eq "NULL" || $driver eq ""} {
        puts "eco_local: $name at $load pF is a port, left as it is"
        continue
    }
    set net [get_nets -of_objects $driver]
    if {[[sta::sta_to_db_net $net] isDoNotTouch]} {
        puts [format "eco_local: %s at %.4f pF of %.4f, its net kept as it is" $name $load $limit]
        continue
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads -location [pin_location $driver] \
        -buffer_name load_buf_${eco_stage}_$load_buffers \
        -net_name load_net_${eco_stage}_$load_buffers
    puts [format "eco_local: %s at %.4f pF of %.4f, a buf_4 beside it for %d loads" $name $load $limit [llength $loads]]
    incr load_buffers
}
