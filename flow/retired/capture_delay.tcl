# =============================================================================
# capture_delay.tcl    Retired: late capture clocks for the last setup misses
# =============================================================================

# Not part of the build or of CI; no stage sources this file. It ran in the
# top's final local round (11_eco) at commit 3a76d4b, sourced from
# flow/fdc_top/eco_local.tcl as delay_missing_captures 0.12 3, and made the
# top's 11_eco of the development run rtl_fix_2. Its late capture clocks
# added to the clk skew that the requirements bound, and the final round now
# balances the clock sinks instead (flow/fdc_top/clock_balance.tcl). It
# needs pin_location from flow/fdc_top/eco_local.tcl.

# Late capture clocks for the last misses. On sign-off's extraction of
# 10_eco in rtl_fix_2, six endpoints still missed setup by up to 0.259 ns
# (u_weight_sweep.u_products.right_b[0][50], clocked at 3.41 ns against
# 4.0 ns at the delay banks' capture registers that launch into it, and
# four u_mbist.capture registers), each with 0.42 to 1.97 ns of hold at its
# data pin and 1.2 to 4.9 ns of setup on the paths that it launches, while
# sizing and buffering in the round gained about 0.1 ns on them. The
# final round therefore moves the clock pin of each register that misses
# on the extraction, where both margins allow it, behind a short chain of
# buf_2 beside it: one buffer for each 0.12 ns of the miss and 0.1 ns more,
# at most three, and no more than the hold at its data pin less 0.15 ns
# or the setup from its output less 0.2 ns allow. Registers on one clock
# net share a chain. The round's hold repair then reads the new clock
# arrivals. This edit is the final round's alone, since the earlier rounds
# can still mend the data paths, and the log names each chain.
proc delay_missing_captures {stage_delay max_stages} {
    global eco_stage
    sta::redirect_string_begin
    report_checks -path_delay max -corner slow -slack_max 0 -group_path_count 100 \
        -endpoint_path_count 1 -format end -digits 4
    set text [sta::redirect_string_end]
    set groups [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)/D \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)$} $line -> register slack]} continue
        set clock_pin [get_pins -quiet $register/CLK]
        if {$clock_pin eq ""} {
            puts "eco_local: $register misses by $slack ns and has no CLK pin, left as it is"
            continue
        }
        set hold [get_property [get_pins $register/D] slack_min]
        set launch [get_property [get_pins $register/Q] slack_max]
        set allowed [expr {min($hold - 0.15, $launch - 0.2)}]
        set wanted [expr {-$slack + 0.1}]
        set stages [expr {min($max_stages, int(ceil($wanted / $stage_delay)))}]
        while {$stages > 0 && $stages * $stage_delay > $allowed} {
            incr stages -1
        }
        puts [format "eco_local: %s misses by %.3f ns, hold %.3f ns at D, setup %.3f ns from Q: %d buffers" \
            $register $slack $hold $launch $stages]
        if {$stages == 0} continue
        set net [get_full_name [get_nets -of_objects $clock_pin]]
        if {[[sta::sta_to_db_net [get_nets $net]] isDoNotTouch]} {
            puts "eco_local: $net is held dont_touch, $register left as it is"
            continue
        }
        set key [list $net $stages]
        dict lappend groups $key $clock_pin
    }
    set chains 0
    dict for {key pins} $groups {
        lassign $key net stages
        lassign [pin_location [lindex $pins 0]] x y
        set input [get_nets $net]
        for {set index 0} {$index < $stages} {incr index} {
            insert_buffer -buffer_cell sg13g2_buf_2 -net $input -load_pins $pins -location [list $x $y] \
                -buffer_name capture_delay_${eco_stage}_${chains}_$index \
                -net_name capture_delay_net_${eco_stage}_${chains}_$index
            set input [get_nets -of_objects [lindex $pins 0]]
        }
        puts "eco_local: [llength $pins] clock pins on $net behind $stages buf_2"
        incr chains
    }
    puts "eco_local: $chains capture clock chains"
}

