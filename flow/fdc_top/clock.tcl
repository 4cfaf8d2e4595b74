# =============================================================================
# clock.tcl    Top-level clock trees
# =============================================================================

# Built with the engines in, the tree builder put their clock pins on a
# macro tree 3.4 to 3.7 ns deep and then delayed the top's registers to
# match, up to 8.8 ns. The engines are therefore taken off the clock before
# the tree is built. Each engine then gets a trunk of its own from the clk
# port, the trunks are padded to one arrival, and the top's tree is delayed
# at its root until its registers meet the engines' registers.
source $flow_lib/macro_clock.tcl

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

set block [ord::get_db_block]
set root [$block findNet clk]
set port_box [[$block findBTerm clk] getBBox]
set port_x [microns [$port_box xMin]]
set port_y [expr {[microns [$port_box yMax]] + 5.0}]

# -----------------------------------------------------------------------------
# Engine trunks
# -----------------------------------------------------------------------------

# West engines face their pins west and are reached up the west margin.
# The east engines are mirrored, face east, and are reached along the band
# between the SRAMs and the south engines, then up the east margin.
set band_y 690.0
set engine_nets {}
foreach entry $engine_pins {
    set iterm [lindex $entry 0]
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$inst getOrient] eq "MY"} {
        set lane_x [expr {$pin_x + 12.0}]
        set corners [list [list $port_x $port_y] [list $port_x $band_y] \
            [list $lane_x $band_y] [list $lane_x $pin_y]]
    } else {
        set lane_x [expr {$pin_x - 12.0}]
        set corners [list [list $port_x $port_y] [list $lane_x $port_y] \
            [list $lane_x $pin_y]]
    }
    set net [trunk_path "clk_trunk_[$inst getName]" $root $corners]
    $iterm connect $net
    lappend engine_nets [list $iterm $net $lane_x $pin_y]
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
