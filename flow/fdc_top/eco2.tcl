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

if {$eco_source eq "extraction"} {
    source $flow_lib/clock_pull.tcl

    # The clock edits below are the round's own, and they may connect to a
    # clock net held dont_touch for its diodes (flow/lib/diode_hold.tcl):
    # such nets are freed for them and held again before the repairs.
    source $flow_lib/diode_hold.tcl
    set freed_nets [free_diode_nets $kit_antenna_cell]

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
    mend_clock_sinks 0.2 1
    read_eco_parasitics

    set held [hold_diode_nets $freed_nets]
    puts "eco2: $held of [llength $freed_nets] diode nets held again after the clock edits"
}

# The test controls are constant in func.sdc, and the repair passes
# constant nets by: their trees are repaired in the flow mode, which leaves
# them free (flow/fdc_top/eco_local.tcl).
read_constraints $block_sdc
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
read_constraints $block_dir/func.sdc
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# The setup repair swaps no pins. Its pin swap move ignores the
# dont_touch that keeps the diode nets out of the repairs: in the release
# run of 77aca37 it stopped 7_eco at its first iteration with ODB-0372
# ("Attempt to disconnect iterm _56309_/B of dont_touch net net25898", a
# net that keep_diode_nets had kept: three gate inputs and six diodes in
# 6_final). The fault is the one of the OpenROAD issue "repair_timing /
# SwapPinsMove violates dont_touch net protection and crashes with
# ODB-0372", whose workaround is -skip_pin_swap. The local rounds and the
# engine's rounds still swap pins.
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
