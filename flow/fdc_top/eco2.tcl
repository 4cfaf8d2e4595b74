# =============================================================================
# eco2.tcl    Top-level ECO edits
# =============================================================================

# Global routes read about 1.2 times short of the extraction on nets over
# 50 fF, so setup keeps a margin of 0.3 ns.
set eco_setup_margin 0.30
set eco_hold_margin  0.08
set eco_slew_margin  20
set eco_cap_margin   20

# On the extraction of the first round, the tree builder's delay chains
# are shortened first. They held the sequencer, the MBIST controller, the
# registers and the SRAMs up to 1 ns behind the sweep, which cost 0.95 ns
# of hold at the SRAM data inputs (the SRAM's hold time is 0.93 ns at the
# slow corner) and 1.2 ns of setup into the update's peak registers.
#
# The clk port registers are then held to the mean register arrival: on the
# extraction of the first round the sample and symbol port registers stood
# up to 0.65 ns from it against sign-off's 0.5 ns (top_clk_2), though the
# tree stage's estimates had put all but four within 0.15 ns. A buffer
# there adds about 0.12 ns (0.10 to 0.14 ns on the slicer's leaves).
# The top's registers and SRAMs hang below a chain of clk_delay buffers,
# set at the tree stage on placement estimates, which give the wide trunk
# to the engine pins the platform's narrow clock wire and read it late. On
# the extraction their root is moved until the top's sinks meet the middle
# of the engine registers' window again.
proc top_sink_mean {} {
    set total 0.0
    set count 0
    foreach pin [concat [all_registers -clock clk -clock_pins] \
            [get_pins -of_objects [get_cells -filter "is_memory"] -filter "name =~ *CLK"]] {
        if {[string match u_eng_* [get_full_name $pin]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e10} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    return [expr {$total / $count}]
}

# The root's input may move to any net up the chain and the trunk towards
# the port: the latest one that arrives early enough is taken, and delay
# buffers at the root make up the rest.
proc realign_top_tree {} {
    set block [ord::get_db_block]
    set latest 0.0
    foreach pin {u_eng_xa/clk u_eng_xb/clk u_eng_ifft/clk u_eng_err/clk} {
        set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
    }
    set target [expr {$latest + ([block_clock_tree_path min] + [block_clock_tree_path max]) / 2.0}]
    set mean [top_sink_mean]
    set root [$block findInst clk_top_root]
    set root_input [get_property [get_pins clk_top_root/A] arrival_max_rise]
    set wanted [expr {$root_input + $target - $mean}]

    # Trunk nets from the band point up to the port, each with the arrival
    # at its driver's output, and the delay buffers below them
    set taps {}
    set chain {}
    set net [[$root findITerm A] getNet]
    while 1 {
        set driver [net_driver $net]
        if {$driver eq ""} {
            lappend taps [list $net 0.0]
            break
        }
        if {[string match clk_delay* [$driver getName]]} {
            lappend chain $driver
        } elseif {[string match clk_trunk_band* [$driver getName]]} {
            lappend taps [list $net [get_property [get_pins "[$driver getName]/X"] arrival_max_rise]]
        } else {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    set tap [lindex $taps end]
    foreach candidate $taps {
        if {[lindex $candidate 1] <= $wanted} {
            set tap $candidate
            break
        }
    }
    lassign $tap tap_net tap_arrival

    # About 0.09 ns for each delay buffer with its short wire
    set stage 0.09
    set added [expr {max(0, int(round(($wanted - $tap_arrival) / $stage)))}]
    puts [format "eco2: top sinks at %.3f ns, engine window middle %.3f ns, root input from %.3f to %.3f ns: tap %s at %.3f ns and %d delay buffers" \
        $mean $target $root_input $wanted [$tap_net getName] $tap_arrival $added]

    [$root findITerm A] disconnect
    foreach inst $chain {
        set output [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {$output ne $tap_net && [llength [$output getITerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    lassign [$root getLocation] x y
    set input $tap_net
    for {set count 0} {$count < $added} {incr count} {
        set name "clk_delay_eco_$count"
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block "${name}_net"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect $output
        $buffer setLocation $x [expr {$y - 3780 * ($count + 1)}]
        $buffer setPlacementStatus PLACED
        set input $output
    }
    [$root findITerm A] connect $input
}

# The tree's X and Y buffers were sized on placement estimates. On the
# extraction of the first round of top_tree_3 the top's sinks spread from
# 3.228 to 4.450 ns, the SRAM clock pins 0.5 ns and the capture registers
# behind one buf_4 at X 0.85 ns after the mean. Each level is sized again
# here on the extraction, every buffer of it to the size that brings its
# sinks nearest to the middle of the engine registers' window, with no
# clock pin over 0.21 ns of slew. A swap keeps the extracted wires, and
# every candidate size is read with the parasitics read again.
proc rebalance_top_tree {} {
    set block [ord::get_db_block]
    set latest 0.0
    foreach pin {u_eng_xa/clk u_eng_xb/clk u_eng_ifft/clk u_eng_err/clk} {
        set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
    }
    set target [expr {$latest + ([block_clock_tree_path min] + [block_clock_tree_path max]) / 2.0}]
    foreach {pattern sizes} {
        clktop_x* {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
        clktop_y* {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    } {
        set cells {}
        set pins [dict create]
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend cells $inst
                dict set pins $inst [clock_sinks_below [[$inst findITerm X] getNet]]
            }
        }
        set figures [dict create]
        foreach size $sizes {
            foreach inst $cells {
                $inst swapMaster [[ord::get_db] findMaster $size]
            }
            read_eco_parasitics
            foreach inst $cells {
                set total 0.0
                set slew 0.0
                foreach pin [dict get $pins $inst] {
                    set sta_pin [get_pins $pin]
                    set total [expr {$total + [get_property $sta_pin arrival_max_rise]}]
                    set slew [expr {max($slew, [get_property $sta_pin slew_max])}]
                }
                set error [expr {abs($total / [llength [dict get $pins $inst]] - $target)}]
                if {$slew > 0.21} {
                    set error [expr {$error + 10.0}]
                }
                dict set figures $inst $size $error
            }
        }
        foreach inst $cells {
            set best [lindex [lsort -real -stride 2 -index 1 [dict get $figures $inst]] 0]
            $inst swapMaster [[ord::get_db] findMaster $best]
        }
        read_eco_parasitics
        puts [format "eco2: %d %s buffers sized to the engine window's middle at %.3f ns" [llength $cells] $pattern $target]
    }
}

# The X and Y sizes bring each X cell's sinks to the middle of the engine
# registers' window on average, but not each leaf: on the extraction of
# release_1_1's second round the top's sinks spread over 0.92 ns beside the
# engines' 0.43 ns, with about 60 registers behind sweep gate clones up to
# 0.3 ns after the engines' latest and a few behind buf_1 X cells before
# their earliest. A leaf cell (a Y buffer or a register-group gate clone)
# whose sinks stand outside the window of half_width around that middle is
# moved to another X net of its class (the same RTL gate's clones ahead of
# it, or none) that arrives earlier or later by what it misses, is within
# reach and has room under the fanout limit. Gating is unchanged, since the
# leaf keeps an RTL gate of the same class above it. Nets that change are
# made afresh, so that they are read with estimates and not with the
# extraction of their old loads.
proc x_cell_class {inst} {
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver ne "" && [string match sg13g2_slgcp_* [[$driver getMaster] getName]]} {
        regsub {_clone[0-9]+$} [$driver getName] {} class
        return $class
    }
    return root
}

proc leaf_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc cell_point {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]]
}

proc remake_net {net} {
    set block [ord::get_db_block]
    set name [$net getName]
    set fresh [odb::dbNet_create $block "${name}_t"]
    $fresh setSigType CLOCK
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        $fresh setNonDefaultRule $rule
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $fresh
    }
    odb::dbNet_destroy $net
    return $fresh
}

# The X cells that come late do so mostly because the W net ahead of them
# is late where they sit: on that extraction a W net of 390 um gave its far
# loads 0.39 ns of slew and 0.17 ns more than its near ones, and one W
# buffer at the far end of its tap net started 0.15 ns after the others.
# The X cells of a W net whose sinks reach past the window's late edge are
# handed to a new W buffer beside them on the nearest tap net with room,
# so that both W nets get shorter.
proc split_late_w_nets {high} {
    set block [ord::get_db_block]
    # Taps are the spine cells of the last split, so that every W cell
    # keeps one depth.
    set depth 0
    foreach inst [$block getInsts] {
        if {[regexp {^clktop_spine[0-9]+_([0-9]+)_[0-9]+$} [$inst getName] -> level]} {
            set depth [expr {max($depth, $level)}]
        }
    }
    set taps {}
    foreach inst [$block getInsts] {
        if {[regexp {^clktop_spine[0-9]+_([0-9]+)_[0-9]+$} [$inst getName] -> level] && $level == $depth} {
            lappend taps $inst
        }
    }
    set w_cells {}
    foreach inst [$block getInsts] {
        if {[regexp {^clktop_w[0-9]+$} [$inst getName]]} {
            lappend w_cells $inst
        }
    }
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    set count 0
    set changed {}
    foreach w_inst $w_cells {
        set w_net [[$w_inst findITerm X] getNet]
        set late {}
        foreach iterm [leaf_loads $w_net] {
            set unit [$iterm getInst]
            set output [$unit findITerm X]
            if {$output eq "NULL"} {
                set output [$unit findITerm GCLK]
            }
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set arrivals [lmap pin [clock_sinks_below [$output getNet]] {get_property [get_pins $pin] arrival_max_rise}]
            if {[llength $arrivals] == 0} continue
            if {[tcl::mathfunc::max {*}$arrivals] > $high} {
                lappend late [list $iterm {*}[cell_point $unit]]
            }
        }
        set total [llength [leaf_loads $w_net]]
        if {[llength $late] == 0 || [llength $late] == $total && $total < 3} continue
        set x 0.0
        set y 0.0
        foreach item $late {
            set x [expr {$x + [lindex $item 1]}]
            set y [expr {$y + [lindex $item 2]}]
        }
        set x [expr {$x / [llength $late]}]
        set y [expr {$y / [llength $late]}]
        # The nearest tap with room. A tap on the other spine, chosen once
        # by its earlier arrival, needed a wire of 500 um.
        set best ""
        set best_distance 1e9
        foreach tap $taps {
            set tap_net [[$tap findITerm X] getNet]
            if {[llength [leaf_loads $tap_net]] >= 8} continue
            lassign [cell_point $tap] tap_x tap_y
            set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $tap
            }
        }
        if {$best eq ""} {
            puts "eco2: W net [$w_net getName] has [llength $late] late X cells and no tap with room"
            continue
        }
        set tap_net [[$best findITerm X] getNet]
        set name "clktop_w_split$count"
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block "${name}_net"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $tap_net
        [$buffer findITerm X] connect $output
        set dbu [$block getDbUnitsPerMicron]
        $buffer setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
        $buffer setPlacementStatus PLACED
        foreach item $late {
            [lindex $item 0] disconnect
            [lindex $item 0] connect $output
        }
        lappend changed $w_net $tap_net
        incr count
        puts [format "eco2: %d of %d X cells of %s handed to %s at %.1f %.1f on %s" \
            [llength $late] $total [$w_net getName] $name $x $y [$tap_net getName]]
    }
    # In the order of their names: database handles follow memory
    # addresses.
    set by_name [dict create]
    foreach net $changed {
        dict set by_name [$net getName] $net
    }
    foreach name [lsort [dict keys $by_name]] {
        remake_net [dict get $by_name $name]
    }
    puts "eco2: $count W nets split"
}

# The window: half_width either side of the middle of the engine
# registers' window, as realign_top_tree takes it
proc top_window {half_width} {
    set latest 0.0
    foreach pin {u_eng_xa/clk u_eng_xb/clk u_eng_ifft/clk u_eng_err/clk} {
        set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
    }
    set target [expr {$latest + ([block_clock_tree_path min] + [block_clock_tree_path max]) / 2.0}]
    return [list [expr {$target - $half_width}] [expr {$target + $half_width}] $target]
}

proc trim_top_leaves {half_width reach} {
    set block [ord::get_db_block]
    lassign [top_window $half_width] low high target

    # X cells with their class, output arrival, place and loads; leaves
    # with their X cell and the earliest and latest of their sinks
    set x_cells [dict create]
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match clktop_x* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm X] getNet]
        dict set x_cells $inst [list [x_cell_class $inst] \
            [get_property [get_pins "[$inst getName]/X"] arrival_max_rise] \
            [cell_point $inst] [llength [leaf_loads $net]]]
        foreach iterm [leaf_loads $net] {
            set leaf [$iterm getInst]
            set master [[$leaf getMaster] getName]
            if {[string match sg13g2_slgcp_* $master]} {
                set output [[$leaf findITerm GCLK] getNet]
            } elseif {[string match clktop_y* [$leaf getName]] && [string match sg13g2_buf_* $master]} {
                set output [[$leaf findITerm X] getNet]
            } else {
                continue
            }
            set arrivals [lmap pin [clock_sinks_below $output] {get_property [get_pins $pin] arrival_max_rise}]
            if {[llength $arrivals] == 0} continue
            lappend leaves [list $leaf $iterm $inst [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        }
    }
    set before_low 1e9
    set before_high -1e9
    foreach leaf $leaves {
        set before_low [expr {min($before_low, [lindex $leaf 3])}]
        set before_high [expr {max($before_high, [lindex $leaf 4])}]
    }

    # Late leaves first, latest first; then early ones, earliest first
    set moves 0
    set changed [dict create]
    foreach kind {late early} {
        if {$kind eq "late"} {
            set todo {}
            foreach leaf $leaves {
                if {[lindex $leaf 4] > $high} { lappend todo $leaf }
            }
            set todo [lsort -real -decreasing -index 4 $todo]
        } else {
            set todo {}
            foreach leaf $leaves {
                if {[lindex $leaf 3] < $low} { lappend todo $leaf }
            }
            set todo [lsort -real -increasing -index 3 $todo]
        }
        foreach leaf $todo {
            lassign $leaf inst iterm x_inst early_arrival late_arrival
            lassign [dict get $x_cells $x_inst] class x_arrival
            lassign [cell_point $inst] leaf_x leaf_y
            set best ""
            set best_figure 1e9
            dict for {candidate figures} $x_cells {
                lassign $figures c_class c_arrival c_point c_loads
                if {$candidate eq $x_inst || $c_class ne $class || $c_loads >= 8} continue
                lassign $c_point c_x c_y
                if {abs($c_x - $leaf_x) + abs($c_y - $leaf_y) > $reach} continue
                set shift [expr {$c_arrival - $x_arrival}]
                set new_early [expr {$early_arrival + $shift}]
                set new_late [expr {$late_arrival + $shift}]
                # The move must stay inside the window on its other side and
                # gain at least 30 ps; of those, the one that lands nearest
                # to the middle is taken.
                if {$kind eq "late" && ($new_late > $late_arrival - 0.03 || $new_early < $low)} continue
                if {$kind eq "early" && ($new_early < $early_arrival + 0.03 || $new_late > $high)} continue
                set figure [expr {abs(($new_early + $new_late) / 2.0 - $target)}]
                if {$figure < $best_figure} {
                    set best_figure $figure
                    set best $candidate
                }
            }
            if {$best eq ""} {
                puts [format "eco2: %s leaf %s (%.3f to %.3f ns) below %s has no X net of class %s to move to" \
                    $kind [$inst getName] $early_arrival $late_arrival [$x_inst getName] $class]
                continue
            }
            lassign [dict get $x_cells $best] c_class c_arrival c_point c_loads
            $iterm disconnect
            $iterm connect [[$best findITerm X] getNet]
            dict set x_cells $best [list $c_class $c_arrival $c_point [expr {$c_loads + 1}]]
            lassign [dict get $x_cells $x_inst] o_class o_arrival o_point o_loads
            dict set x_cells $x_inst [list $o_class $o_arrival $o_point [expr {$o_loads - 1}]]
            dict set changed $best 1
            dict set changed $x_inst 1
            incr moves
            puts [format "eco2: %s leaf %s (%.3f to %.3f ns) moved from %s (%.3f ns) to %s (%.3f ns)" \
                $kind [$inst getName] $early_arrival $late_arrival [$x_inst getName] $x_arrival [$best getName] $c_arrival]
        }
    }
    foreach x_inst [dict keys $changed] {
        remake_net [[$x_inst findITerm X] getNet]
    }
    puts [format "eco2: leaves before the trim from %.3f to %.3f ns, window %.3f to %.3f ns, %d moved" \
        $before_low $before_high $low $high $moves]
}

if {$eco_source eq "extraction"} {
    source $flow_lib/clock_pull.tcl
    trim_delay_chains clk 3
    read_eco_parasitics
    realign_top_tree
    read_eco_parasitics
    rebalance_top_tree
    puts [format "eco2: top sinks now at %.3f ns" [top_sink_mean]]
    hold_port_registers clk [port_register_clock_pins smp_* sym_*] 0.15 sg13g2_buf_2 0.12 read_eco_parasitics
    # Clock pins that the round's extraction reads slow are mended last: the
    # second round of top_clk_2 left 4 at 163 ps against 150 at the typical
    # corner.
    mend_clock_sinks 0.2
    read_eco_parasitics
    split_late_w_nets [lindex [top_window 0.25] 1]
    read_eco_parasitics
    trim_top_leaves 0.30 200.0
    read_eco_parasitics
    puts [format "eco2: top sinks after the trim at %.3f ns" [top_sink_mean]]
}

# The test controls are constant in func.sdc, and the repair passes
# constant nets by: their trees are repaired in the flow mode, which leaves
# them free (flow/fdc_top/eco_local.tcl).
read_constraints $block_sdc
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
read_constraints $block_dir/func.sdc
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
