# =============================================================================
# clock_pull.tcl    Late registers moved up their delay chain
# =============================================================================

source [file join [file dirname [info script]] rebuffer.tcl]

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

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

# Sign-off holds the registers on a clock's port paths within 0.5 ns of the
# mean register arrival (macros aside). The top's tree brings its registers
# to the engines' latency as a whole, and on the extraction of its second
# ECO round 35 of the 90 sample and symbol port registers stood up to
# 0.55 ns early (u_slicer.sym_tag[2] at 5.768 ns against a mean of
# 6.318 ns, top_clk_2 at 8_eco). Each early register's clock pin is moved
# behind buffers of its own on its leaf net, as many as bring it to the
# mean; the leaf's other sinks stay where they were. A late one is reported
# and left.

# Register clock pins on the paths from the input ports matching inputs and
# to the output ports matching outputs, found through the combinational
# cells between (hardened blocks end a path, and clock gates, whose
# enables such paths can reach, are not registers here)
proc port_register_clock_pins {inputs outputs} {
    set block [ord::get_db_block]
    set ::port_registers [dict create]

    set nets {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [string match $inputs [$bterm getName]]} {
            lappend nets [$bterm getNet]
        }
    }
    walk_nets $nets port_register_fanout

    set nets {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match $outputs [$bterm getName]]} {
            lappend nets [$bterm getNet]
        }
    }
    walk_nets $nets port_register_fanin
    return [lmap name [lsort [dict keys $::port_registers]] {string cat $name /CLK}]
}

# A register ends a walk, and clock gates are left out of the list
proc port_register_found {inst} {
    if {![[$inst getMaster] isSequential]} {
        return 0
    }
    if {![string match *lgcp* [[$inst getMaster] getName]]} {
        dict set ::port_registers [$inst getName] 1
    }
    return 1
}

proc port_register_fanout {net} {
    set next {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [port_register_found $inst]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
            }
        }
    }
    return $next
}

proc port_register_fanin {net} {
    set driver [net_driver $net]
    if {$driver eq "" || [[$driver getMaster] isBlock] || [port_register_found $driver]} {
        return {}
    }
    set next {}
    foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
        }
    }
    return $next
}

# Mean slow-corner arrival over a clock's register clock pins without the
# macros' and hardened blocks' pins, as sign-off takes it, and their number
proc register_mean_without_macros {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory]} continue
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e10} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    return [list [expr {$total / $count}] $count]
}

# One buffer of master ahead of the clock pins loads, beside the first
proc port_chain_buffer {index step loads master} {
    set block [ord::get_db_block]
    set first [$block findInst [file dirname [lindex $loads 0]]]
    set net [[$first findITerm CLK] getNet]
    lassign [$first getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set objects [lmap pin $loads {get_pins $pin}]
    insert_buffer -buffer_cell $master -net [$net getName] -load_pins $objects \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clk_port_delay_${index}_$step -net_name clk_port_delay_${index}_$step
}

# Early pins of a leaf net go behind a run of buffers of master, each taken
# to add step ns, as many as bring the earliest pin of the group to the
# mean, at most ten. The run's length is set from that figure and not
# measured buffer by buffer: on a routed database each edit leaves the
# leaf net's extraction stale, and a buffer read there as 0.83 ns where
# others on the same kind of leaf read 0.10 to 0.14 ns (the top's 7_eco).
# retime is the command that brings the parasitics up to date after the
# edits, for the report.
proc hold_port_registers {clock pins window master step retime} {
    set block [ord::get_db_block]
    lassign [register_mean_without_macros $clock] mean count
    set groups [dict create]
    set early 0
    foreach pin $pins {
        set arrival [clock_arrival $pin]
        if {$arrival eq "" || $arrival > 1e10} continue
        if {$arrival < $mean - $window} {
            set net [[[$block findInst [file dirname $pin]] findITerm CLK] getNet]
            dict lappend groups [$net getName] $pin
            incr early
        } elseif {$arrival > $mean + $window} {
            puts [format "port registers: %s late at %.3f ns against a mean of %.3f ns, left" \
                $pin $arrival $mean]
        }
    }
    puts [format "port registers: %d on port paths, mean %.3f ns over %d pins, %d early by more than %.2f ns on %d leaf nets" \
        [llength $pins] $mean $count $early $window [dict size $groups]]
    if {$early == 0} return

    set index 0
    set added 0
    dict for {name loads} $groups {
        set earliest [tcl::mathfunc::min {*}[lmap pin $loads {clock_arrival $pin}]]
        set run [expr {min(10, max(1, int(round(($mean - $earliest) / $step))))}]
        for {set buffer 0} {$buffer < $run} {incr buffer} {
            port_chain_buffer $index $buffer $loads $master
        }
        puts [format "port registers: %d pins with %s at %.3f ns, %d buffers" \
            [llength $loads] [lindex $loads 0] $earliest $run]
        incr added $run
        incr index
    }
    eval $retime
    lassign [register_mean_without_macros $clock] mean count
    set spread 0.0
    foreach pin $pins {
        set arrival [clock_arrival $pin]
        if {$arrival eq "" || $arrival > 1e10} continue
        set spread [expr {max($spread, abs($arrival - $mean))}]
    }
    puts [format "port registers: %d buffers in %d runs; mean %.3f ns, port registers within %.3f ns of it" \
        $added $index $mean $spread]
}

# -----------------------------------------------------------------------------
# Clock sink slew
# -----------------------------------------------------------------------------

# Items {pin x y} cut into clusters of at most span um of width plus
# height, by halving along the wider side
proc sink_clusters {items span} {
    set xs [lsort -real [lmap item $items {lindex $item 1}]]
    set ys [lsort -real [lmap item $items {lindex $item 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $items] <= 1 || $width + $height <= $span} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $items] / 2}]
    return [concat [sink_clusters [lrange $sorted 0 [expr {$half - 1}]] $span] \
                   [sink_clusters [lrange $sorted $half end] $span]]
}

# A clock sink whose slow-corner slew is over limit ns has its driver sized
# up, or, behind a clock gate, which comes in one size only, a buffer after
# the gate; a buf_16 that drives it already gets a sibling buf_16 for each
# cluster of its far sinks at their centre. With keep_macros set, SRAM clock
# pins stay on their driver.
proc mend_clock_sinks {limit {keep_macros 0}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set slow_sinks {}
    foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects [get_cells -filter "is_memory"] -filter "is_clock"]] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $limit} {
            lappend slow_sinks $pin
        }
    }
    # The slow sinks are grouped by the net and driver they have before any
    # edit. Read again after an edit, a sink's driver was the buffer just
    # put in front of it, which then got a buffer of its own: in the top's
    # 8_eco of the release run release_1_1 this strung up to eight buf_16 in
    # series ahead of the SRAM clock pins and the MBIST registers beside
    # them (4.771 ns against a mean of 3.611 ns).
    set groups [dict create]
    foreach pin $slow_sinks {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {$driver eq ""} continue
        set name [get_full_name [get_cells -of_objects $driver]]
        dict lappend groups $name $pin
        dict set group_net $name [get_full_name $net]
    }
    set mended [dict create]
    set buffers 0
    dict for {name pins} $groups {
        set cell [get_cells $name]
        set net [get_nets [dict get $group_net $name]]
        set master [get_property $cell ref_name]
        set pin [lindex $pins 0]
        puts [format "clock: %s at %.3f ns, driven by %s (%s), %d slow sinks on its net" [get_full_name $pin] [get_property $pin slew_max] $name $master [llength $pins]]
        if {[regexp {^sg13g2_buf_([0-9]+)$} $master -> size] && $size < 16} {
            replace_cell $cell sg13g2_buf_16
        } elseif {[regexp {^sg13g2_buf_16$} $master]} {
            # Already the largest buffer, so the far sinks on its net get one
            # of their own at their centre, a buffer for each cluster within
            # 150 um of width and height. One buffer for all of them, as in
            # the top's 8_eco of the run top_mend_fix, put two SRAMs' clock
            # pins and two MBIST registers 500 um apart on one net, which
            # left 200 ps of slew at the typical corner.
            set items {}
            foreach sink $pins {
                set inst [sta::sta_to_db_inst [get_cells -of_objects $sink]]
                # In the top's 8_eco of the release run release_1_1b a
                # cluster buffer put two SRAMs' clock pins 0.39 ns behind
                # the MBIST registers that capture their read data, and
                # those paths then failed setup by 0.892 ns.
                if {$keep_macros && [[$inst getMaster] isBlock]} {
                    puts "clock: [$inst getName] stays on [get_full_name $net]"
                    continue
                }
                set iterm [$inst findITerm [get_property $sink lib_pin_name]]
                set box [$iterm getBBox]
                lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] \
                    [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]]
            }
            set block [ord::get_db_block]
            set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
            set db_net [$block findNet [get_full_name $net]]
            set items [lmap item $items {
                if {[[lindex $item 0] getNet] ne $db_net} {
                    puts "clock: [[[lindex $item 0] getInst] getName] is no longer on [$db_net getName]"
                    continue
                }
                set item
            }]
            if {[llength $items] == 0} continue
            foreach cluster [sink_clusters $items 150.0] {
                set x 0.0
                set y 0.0
                foreach item $cluster {
                    set x [expr {$x + [lindex $item 1]}]
                    set y [expr {$y + [lindex $item 2]}]
                }
                set count [llength $cluster]
                # A later round's mend takes the next free number.
                while {[$block findInst clk_sink_buf_$buffers] ne "NULL" || [$block findNet clk_sink_net_$buffers] ne "NULL"} {
                    incr buffers
                }
                set buffer [odb::dbInst_create $block $buffer_master clk_sink_buf_$buffers]
                set output [odb::dbNet_create $block clk_sink_net_$buffers]
                $output setSigType CLOCK
                [$buffer findITerm A] connect $db_net
                [$buffer findITerm X] connect $output
                foreach item $cluster {
                    [lindex $item 0] disconnect
                    [lindex $item 0] connect $output
                }
                $buffer setLocation [expr {round($x / $count * $dbu - [$buffer_master getWidth] / 2)}] \
                    [expr {round($y / $count * $dbu - [$buffer_master getHeight] / 2)}]
                $buffer setPlacementStatus PLACED
                incr buffers
            }
        } elseif {[string match sg13g2_*lgcp_1 $master]} {
            set location [[sta::sta_to_db_inst $cell] getLocation]
            insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
                -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
                -buffer_name clk_gate_buf_[dict size $mended] -net_name clk_gate_net_[dict size $mended]
        } else {
            continue
        }
        dict set mended $name $master
    }
    puts "clock: [llength $slow_sinks] sinks over $limit ns, [dict size $mended] drivers mended"
}
