# =============================================================================
# clock.tcl    Top-level clock trees
# =============================================================================

# Built with the engines in, the tree builder put their clock pins on a
# macro tree 3.4 to 3.7 ns deep and then delayed the top's registers to
# match, up to 8.8 ns. The engines are therefore taken off the clock before
# the tree is built. They then hang on one buffered trunk from the clk port
# with wide wires, the branches are padded to one arrival, and the top's
# tree is delayed at its root until its registers meet the engines'
# registers.
source $flow_lib/macro_clock.tcl
source $block_dir/pins.tcl

# The clock latency that the constraints give clk before the tree is what
# this file builds, so it is taken off before the tree is measured.
unset_clock_latency [get_clocks clk]
unset_clock_latency [get_pins {u_eng_xa/clk u_eng_xb/clk u_eng_ifft/clk u_eng_err/clk}]

set engine_pins [macro_clock_detach {clk}]

clock_tree_synthesis \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 150 \
    -balance_levels \
    -dont_use_dummy_load \
    -obstruction_aware \
    -repair_clock_nets

repair_clock_nets

# -----------------------------------------------------------------------------
# Trunk and delay buffers
# -----------------------------------------------------------------------------

set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set trunk_spacing 400.0
set trunk_count 0

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# One buffer at (x, y) in microns on input_net; returns its output net
proc trunk_buffer {prefix x y input_net} {
    global trunk_master trunk_count
    set block [ord::get_db_block]
    set name "${prefix}_$trunk_count"
    incr trunk_count
    set buffer [odb::dbInst_create $block $trunk_master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $output
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    return $output
}

# Buffers every trunk_spacing along a path of (x y) corners in microns
proc trunk_path {prefix input_net corners} {
    global trunk_spacing
    set net $input_net
    lassign [lindex $corners 0] x y
    set net [trunk_buffer $prefix $x $y $net]
    set travelled 0.0
    foreach corner [lrange $corners 1 end] {
        lassign $corner x_next y_next
        set length [expr {abs($x_next - $x) + abs($y_next - $y)}]
        set steps [expr {int(floor($length / $trunk_spacing))}]
        for {set step 1} {$step <= $steps} {incr step} {
            set fraction [expr {$step * $trunk_spacing / $length}]
            set net [trunk_buffer $prefix \
                [expr {$x + ($x_next - $x) * $fraction}] \
                [expr {$y + ($y_next - $y) * $fraction}] $net]
        }
        if {$length - $steps * $trunk_spacing > 0.25 * $trunk_spacing} {
            set net [trunk_buffer $prefix $x_next $y_next $net]
        }
        set x $x_next
        set y $y_next
    }
    return $net
}

proc slow_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

set db_block [ord::get_db_block]
set root [$db_block findNet clk]
set port_box [[$db_block findBTerm clk] getBBox]
set port_x [microns [$port_box xMin]]
set port_y [expr {[microns [$port_box yMax]] + 5.0}]

# -----------------------------------------------------------------------------
# Engine trunks
# -----------------------------------------------------------------------------

# Every engine takes clk at the middle of its south edge. One trunk runs
# from the port up the west end of the band and east along its north edge
# to the central channel. There it splits into a branch to each south
# engine along the band's edge and one up the central channel to the
# channel between the engine rows, which splits again for the north
# engines. Each branch ends in a buffer a few microns below its pin.
set lane_offset 12.0
set engine_pins_by_name [dict create]
foreach entry $engine_pins {
    set iterm [lindex $entry 0]
    set box [$iterm getBBox]
    dict set engine_pins_by_name [[$iterm getInst] getName] [list $iterm \
        [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [$box yMin]]]
}
proc engine_pin {name index} {
    return [lindex [dict get $::engine_pins_by_name $name] $index]
}

set band_lane_y    [expr {[engine_pin u_eng_xa 2] - $lane_offset}]
set channel_lane_y [expr {[engine_pin u_eng_xb 2] - $lane_offset}]
set west_outline [[[$db_block findInst u_eng_xa] getBBox] xMax]
set east_outline [[[$db_block findInst u_eng_ifft] getBBox] xMin]
set central_x [microns [expr {($west_outline + $east_outline) / 2}]]

set trunk_ndr clk_trunk
create_ndr -name $trunk_ndr -spacing {Metal2:Metal5 0.42} -width {Metal2:Metal5 0.40}

set south_hub [trunk_path clk_trunk_band $root [list [list $port_x $port_y] \
    [list $port_x $band_lane_y] [list $central_x $band_lane_y]]]
set north_hub [trunk_path clk_trunk_channel $south_hub [list [list $central_x $band_lane_y] \
    [list $central_x $channel_lane_y]]]

set engine_nets {}
foreach {name hub lane_y} [list u_eng_xa $south_hub $band_lane_y u_eng_ifft $south_hub $band_lane_y \
        u_eng_xb $north_hub $channel_lane_y u_eng_err $north_hub $channel_lane_y] {
    set iterm [engine_pin $name 0]
    set pin_x [engine_pin $name 1]
    set net [trunk_path "clk_trunk_$name" $hub [list [list $central_x $lane_y] [list $pin_x $lane_y]]]
    $iterm connect $net
    lappend engine_nets [list $iterm $net $pin_x $lane_y]
}

foreach net [$db_block getNets] {
    if {[string match clk_trunk_* [$net getName]]} {
        assign_ndr -ndr $trunk_ndr -net [$net getName]
    }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Pads in front of the earlier engines, so that all four arrive together
set latest 0.0
foreach entry $engine_nets {
    set pin "[[[lindex $entry 0] getInst] getName]/clk"
    set latest [expr {max($latest, [slow_arrival $pin])}]
}
set pad_delay 0.10
foreach entry $engine_nets {
    lassign $entry iterm net lane_x pin_y
    set inst_name [[$iterm getInst] getName]
    set arrival [slow_arrival "$inst_name/clk"]
    set pads [expr {int(round(($latest - $arrival) / $pad_delay))}]
    for {set pad 0} {$pad < $pads} {incr pad} {
        $iterm disconnect
        set net [trunk_buffer "clk_pad_$inst_name" $lane_x $pin_y $net]
        assign_ndr -ndr $trunk_ndr -net [$net getName]
        $iterm connect $net
    }
    puts [format "clock: %s at %.3f ns, %d pad buffers" $inst_name $arrival $pads]
}
estimate_parasitics -placement
foreach entry $engine_nets {
    set pin "[[[lindex $entry 0] getInst] getName]/clk"
    puts [format "clock: %s padded to %.3f ns" $pin [slow_arrival $pin]]
}

# -----------------------------------------------------------------------------
# Register tree delay
# -----------------------------------------------------------------------------

# The engines' timing model gives the latency from the clock pin to their
# latest registers as max_clock_tree_path. The top's registers are brought
# to the engine pins' arrival plus that latency, so that paths out of the
# engines, which bind at placement, see no skew against them.
set engine_latency [block_clock_tree_path]

set tree_loads {}
foreach iterm [$root getITerms] {
    if {[string match clk_trunk_* [[$iterm getInst] getName]]} continue
    lappend tree_loads $iterm
}

set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
    if {[string match u_eng_* [get_full_name $pin]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e10} continue
    set total [expr {$total + $arrival}]
    incr count
}
set register_mean [expr {$total / $count}]
set register_target [expr {$latest + $engine_latency}]
set delays [expr {max(0, int(round(($register_target - $register_mean) / $pad_delay)))}]
puts [format "clock: top registers at %.3f ns mean over %d pins, engine latency %.3f ns, target %.3f ns, %d delay buffers" \
    $register_mean $count $engine_latency $register_target $delays]

set net $root
for {set delay 0} {$delay < $delays} {incr delay} {
    set net [trunk_buffer clk_delay [expr {$port_x + 20.0}] [expr {$port_y + 20.0}] $net]
}
foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $net
}
estimate_parasitics -placement

set total 0.0
foreach pin [all_registers -clock_pins] {
    if {[string match u_eng_* [get_full_name $pin]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e10} continue
    set total [expr {$total + $arrival}]
}
puts [format "clock: top registers now at %.3f ns mean" [expr {$total / $count}]]

# -----------------------------------------------------------------------------
# Fanout
# -----------------------------------------------------------------------------

# The tree builder left one buffer with 16 sinks, against the Liberty
# fanout limit of 8, which sign-off holds clocks to as well. Such a buffer
# gets siblings on the same input, each taking up to 8 sinks from west to
# east.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set split 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} continue
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend loads [list [[$iterm getBBox] xMin] $iterm]
            }
        }
        if {[llength $loads] <= $limit} continue
        set loads [lsort -integer -index 0 $loads]
        set input [[$inst findITerm A] getNet]
        for {set first $limit} {$first < [llength $loads]} {incr first $limit} {
            set name "[$inst getName]_split_$first"
            set sibling [odb::dbInst_create $block [$inst getMaster] $name]
            set net [odb::dbNet_create $block "${name}_net"]
            $net setSigType CLOCK
            [$sibling findITerm A] connect $input
            [$sibling findITerm X] connect $net
            set x 0
            set y 0
            set group [lrange $loads $first [expr {$first + $limit - 1}]]
            foreach entry $group {
                set iterm [lindex $entry 1]
                set box [$iterm getBBox]
                incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr y [expr {([$box yMin] + [$box yMax]) / 2}]
                $iterm disconnect
                $iterm connect $net
            }
            $sibling setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $sibling setPlacementStatus PLACED
        }
        incr split
    }
    puts "clock: $split buffers over a fanout of $limit split"
}

split_clock_fanout 8

# -----------------------------------------------------------------------------
# SRAM clock lead
# -----------------------------------------------------------------------------

# The SRAMs' read paths bind, and the balance had put the four SRAMs 1.7 ns
# after the registers that capture their data (top_trial_2). They are
# brought 1.0 ns ahead of the mean register arrival: 5.45 to 5.66 ns
# against a mean of 6.80 ns on the trial's tree, with 19 delay buffers
# bypassed and four pins moved to taps of their own.
source $flow_lib/clock_pull.tcl
estimate_parasitics -placement
set sram_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "is_memory"] -filter "name =~ *CLK"] {
    lappend sram_clock_pins [get_full_name $pin]
}
pull_macro_clocks $sram_clock_pins 1.0

# -----------------------------------------------------------------------------
# Clock pin slew
# -----------------------------------------------------------------------------

# Sign-off holds every clock pin to 150 ps at the typical corner, which is
# about 0.22 ns at the slow one. The routed top missed it on seven register
# pins (flow/lib/clock_pull.tcl, mend_clock_sinks).
estimate_parasitics -placement
mend_clock_sinks 0.2
