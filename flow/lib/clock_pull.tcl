# =============================================================================
# clock_pull.tcl    Late registers moved up their delay chain
# =============================================================================

# The tree builder balances a small ungated branch against the gated ones
# with a chain of delay buffers, and can overshoot by a nanosecond. The
# registers then launch late into the root clock gate's enable, and stand
# apart from the other port registers' mean arrival. The chain's first
# buffers are dropped, so that the branch arrives at the mean of every
# register clock pin.
# The instance that drives a net, or "" for a port or an undriven net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Mean slow-corner arrival over the register clock pins that all_registers
# gives for ARGS (for example -clock clk), and the number of pins timed
proc mean_register_arrival {args} {
    set total 0.0
    set count 0
    foreach pin [all_registers {*}$args -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e10} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    return [list [expr {$total / $count}] $count]
}

proc clock_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc clock_pull {registers} {
    set block [ord::get_db_block]

    lassign [mean_register_arrival] target count

    # Buffers between the clock port and the branch
    set sink [$block findInst [lindex $registers 0]]
    set net [[$sink findITerm CLK] getNet]
    set chain {}
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^sg13g2_buf} [[$driver getMaster] getName]]} break
        set input [[$driver findITerm A] getNet]
        set chain [linsert $chain 0 $driver]
        if {[llength [$input getBTerms]]} break
        set net $input
    }
    if {[llength $chain] < 2} {
        puts "clock pull: no buffer chain above [lindex $registers 0]"
        return
    }

    set late [clock_arrival "[lindex $registers 0]/CLK"]
    set excess [expr {$late - $target}]
    set first_output [clock_arrival "[[lindex $chain 0] getName]/X"]
    puts [format "clock pull: branch at %.3f ns, mean %.3f ns over %d pins, %d buffers above" \
        $late $target $count [llength $chain]]

    # Drop the longest run of leading buffers that leaves the branch no
    # earlier than the mean
    set drop 0
    for {set index 1} {$index < [llength $chain] - 1} {incr index} {
        set above [[[lindex $chain [expr {$index - 1}]] findITerm X] getNet]
        if {[llength [$above getITerms]] != 2} break
        set saved [expr {[clock_arrival "[[lindex $chain $index] getName]/X"] - $first_output}]
        if {$saved > $excess} break
        set drop $index
    }
    if {$drop == 0} {
        puts "clock pull: nothing to drop"
        return
    }

    set root [[[lindex $chain 0] findITerm A] getNet]
    set keep [lindex $chain $drop]
    [$keep findITerm A] disconnect
    [$keep findITerm A] connect $root
    foreach buffer [lrange $chain 0 [expr {$drop - 1}]] {
        set output [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
    puts "clock pull: $drop buffers dropped ahead of [$keep getName]"
    puts [format "clock pull: branch now at %.3f ns" [clock_arrival "[lindex $registers 0]/CLK"]]
}

# -----------------------------------------------------------------------------
# Delay chains
# -----------------------------------------------------------------------------

# The tree builder also balances whole subtrees with runs of delay buffers,
# and overshoots. Every run of at least min_run single-fanout delay buffers
# is shortened until the sinks below it arrive no later than the mean of
# every sink of the clock. The largest subtrees come first, and each cut is
# timed before the next.
proc clock_sinks_below {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
            set output [$inst findITerm GCLK]
        }
        if {$output ne "NULL" && [$output getNet] ne "NULL" && ![[$inst getMaster] isBlock] \
                && [regexp {^sg13g2_(buf|inv|.*lgcp)} [[$inst getMaster] getName]]} {
            lappend sinks {*}[clock_sinks_below [$output getNet]]
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

proc trim_delay_chains {clock min_run} {
    set block [ord::get_db_block]

    set target [lindex [mean_register_arrival -clock $clock] 0]

    # Heads of runs: a delay buffer whose driver is not a single-fanout
    # delay buffer
    set runs {}
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} continue
        set input [[$inst findITerm A] getNet]
        set driver [net_driver $input]
        if {$driver ne "" && [string match delaybuf_* [$driver getName]] \
                && [llength [$input getITerms]] == 2} continue
        set run [list $inst]
        set current $inst
        while 1 {
            set output [[$current findITerm X] getNet]
            if {[llength [$output getITerms]] != 2} break
            set next ""
            foreach iterm [$output getITerms] {
                if {[$iterm getInst] ne $current} {
                    set next [$iterm getInst]
                }
            }
            if {![string match delaybuf_* [$next getName]]} break
            lappend run $next
            set current $next
        }
        if {[llength $run] < $min_run} continue
        set sinks [clock_sinks_below [[[lindex $run end] findITerm X] getNet]]
        lappend runs [list [llength $sinks] $run $sinks]
    }

    set trimmed 0
    foreach entry [lsort -integer -decreasing -index 0 $runs] {
        lassign $entry size run sinks
        set late 0.0
        set timed 0
        foreach sink $sinks {
            set pin [get_pins -quiet $sink]
            if {$pin eq ""} continue
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival > 1e10} continue
            set late [expr {$late + $arrival}]
            incr timed
        }
        if {$timed == 0} continue
        set excess [expr {$late / $timed - $target}]
        set head_output [clock_arrival "[[lindex $run 0] getName]/X"]
        set drop 0
        for {set index 1} {$index < [llength $run]} {incr index} {
            set saved [expr {[clock_arrival "[[lindex $run $index] getName]/X"] - $head_output}]
            if {$saved > $excess} break
            set drop $index
        }
        if {$drop == 0} continue
        set root [[[lindex $run 0] findITerm A] getNet]
        set keep [lindex $run $drop]
        [$keep findITerm A] disconnect
        [$keep findITerm A] connect $root
        foreach buffer [lrange $run 0 [expr {$drop - 1}]] {
            set output [[$buffer findITerm X] getNet]
            odb::dbInst_destroy $buffer
            if {[llength [$output getITerms]] == 0} {
                odb::dbNet_destroy $output
            }
        }
        incr trimmed $drop
        puts [format "clock trim: %d of %d buffers ahead of %s dropped, %d sinks %.3f ns over the mean %.3f ns" \
            $drop [llength $run] [$keep getName] $timed $excess $target]
    }
    puts "clock trim: $trimmed delay buffers dropped"
}

# -----------------------------------------------------------------------------
# Macro clock lead
# -----------------------------------------------------------------------------

# The tree builder balances the macro tree against the deepest gated
# register branches with runs of delay buffers, and the top's SRAMs came
# out 1.7 ns after the registers that capture their read data (top_trial_2,
# weight bank to weight_word -1.099 ns). A read path gains what the SRAM's
# clock leads, and its address and data inputs had ns to spare. Delay
# buffers above the given clock pins whose sinks are all such pins are
# bypassed, nearest the pins first, until each pin leads the mean register
# arrival by $lead ns or no such buffer is left.
proc pull_macro_clocks {pins lead} {
    set block [ord::get_db_block]
    set target [expr {[lindex [mean_register_arrival] 0] - $lead}]
    set names [dict create]
    foreach pin $pins {
        dict set names $pin 1
    }
    set bypassed 0
    foreach pin $pins {
        lassign [split $pin /] inst_name mterm
        set iterm [[$block findInst $inst_name] findITerm $mterm]
        set net [$iterm getNet]
        while {[clock_arrival $pin] > $target} {
            set driver [net_driver $net]
            if {$driver eq "" || ![regexp {^sg13g2_buf} [[$driver getMaster] getName]]} break
            set input [[$driver findITerm A] getNet]
            set only_macros [string match delaybuf_* [$driver getName]]
            foreach sink [clock_sinks_below $net] {
                if {![dict exists $names $sink]} {
                    set only_macros 0
                }
            }
            # Other buffers are passed on the way up
            if {!$only_macros} {
                set net $input
                continue
            }
            set loads {}
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    lappend loads $other
                }
            }
            foreach load $loads {
                $load disconnect
                $load connect $input
            }
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            set net $input
            incr bypassed
        }
        # Still late: the pin moves to a buffer of its own, beside the
        # macro, on the latest net up its clock path that arrives early
        # enough. Every net up to the clock port or the first clock gate
        # qualifies, since the path's gate, if any, stays above.
        if {[clock_arrival $pin] > $target} {
            set tap ""
            set tap_arrival -1.0
            set up [$iterm getNet]
            while 1 {
                set driver [net_driver $up]
                if {$driver eq "" || ![regexp {^sg13g2_buf} [[$driver getMaster] getName]]} break
                set up [[$driver findITerm A] getNet]
                set arrival [clock_arrival "[$driver getName]/A"]
                if {$arrival <= $target - $::macro_tap_delay && $arrival > $tap_arrival} {
                    set tap $up
                    set tap_arrival $arrival
                }
                if {[llength [$up getBTerms]]} break
            }
            if {$tap ne ""} {
                set inst [$block findInst $inst_name]
                set name "macro_clk_tap_$::macro_taps"
                incr ::macro_taps
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
                set output [odb::dbNet_create $block "${name}_net"]
                $output setSigType CLOCK
                [$buffer findITerm A] connect $tap
                [$buffer findITerm X] connect $output
                set old_net [$iterm getNet]
                foreach other [$old_net getITerms] {
                    if {[$other getInst] eq $inst} {
                        $other disconnect
                        $other connect $output
                    }
                }
                set box [$iterm getBBox]
                $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] \
                    [expr {[[$inst getBBox] yMin] - 8 * [$block getDbUnitsPerMicron]}]
                $buffer setPlacementStatus PLACED
            }
        }
        puts [format "macro clock: %s at %.3f ns, target %.3f ns" $pin [clock_arrival $pin] $target]
    }
    puts "macro clock: $bypassed delay buffers bypassed, $::macro_taps pins moved to taps"
}
set macro_tap_delay 0.25
set macro_taps 0
