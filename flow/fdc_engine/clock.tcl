# =============================================================================
# clock.tcl    Transform engine clock tree, built level by level
# =============================================================================

# The stock tree builder put the datapath registers behind three gate
# levels in series, nine delay buffers and six tree levels, 3.70 to 4.47 ns
# from the clk pin (release_1_0). This tree is built by the script instead.
# The root gate stays at the mouth of the gap between banks 2 and 3 with a
# strong driver, a hub in the middle of the band feeds one spine along each
# band of registers, and each spine splits three times in x to eight taps
# at one depth and one wire length. Below every tap each sink sits behind
# exactly two cells, X and Y, each with at most eight loads, which the
# Liberty fanout limit demands of clock nets too. The datapath and BIST
# gates are cloned at X and the register-group gates at Y, so that gating
# stays hierarchical while every class of register sees the same depth.

source $flow_lib/clock_pull.tcl
source $flow_lib/clock_cells.tcl

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------

# Each sink of the gated clock is recorded with its class (the gate below
# the root that it sits behind, or root), its register-group gate, if any,
# and its place. Every sink is then taken off its net.
set root_gate     [$db_block findInst u_gate_root.u_gate]
set class_gates   [dict create \
    datapath [$db_block findInst u_gate_datapath.u_gate] \
    bist     [$db_block findInst u_gate_bist.u_gate]]
set sinks {}

set root_net [[$root_gate findITerm GCLK] getNet]
foreach iterm [input_loads $root_net] {
    set inst [$iterm getInst]
    foreach {class gate} $class_gates {
        if {$inst eq $gate} {
            $iterm disconnect
            record_sinks [[$gate findITerm GCLK] getNet] $class
            break
        }
    }
}
record_sinks $root_net root
puts "clock: [llength $sinks] sinks below the root gate"

# -----------------------------------------------------------------------------
# Distribution
# -----------------------------------------------------------------------------

# Points in microns. The spines run along the middle of each register band,
# and every tap sits 150 + 370 + 185 + 92.5 um of wire from the hub.
set trunk_master  sg13g2_buf_16
lassign [[$root_gate getBBox] xMax] root_right
set root_right [microns $root_right]
lassign [iterm_point [$root_gate findITerm GCLK]] root_x root_y
set hub_x   775.0
set hub_y   405.0
set spines  [dict create south 255.0 north 555.0]
set offsets {370.0 185.0 92.5}

set trunk_nets {}
set driver_net [clock_buffer clktree_root $trunk_master [expr {$root_right + 8.0}] $root_y $root_net]
set hub_net [clock_buffer clktree_hub $trunk_master $hub_x $hub_y $driver_net]
lappend trunk_nets $driver_net $hub_net

set taps {}
foreach {spine y} $spines {
    set level [list [list $hub_x [clock_buffer clktree_${spine} $trunk_master $hub_x $y $hub_net]]]
    lappend trunk_nets [lindex $level 0 1]
    set depth 0
    foreach offset $offsets {
        incr depth
        set next {}
        set index 0
        foreach node $level {
            lassign $node x net
            foreach side {-1 1} {
                set child_x [expr {$x + $side * $offset}]
                set child [clock_buffer clktree_${spine}_${depth}_$index $trunk_master $child_x $y $net]
                lappend next [list $child_x $child]
                incr index
            }
        }
        set level $next
        if {$depth < [llength $offsets]} {
            foreach node $level {
                lappend trunk_nets [lindex $node 1]
            }
        }
    }
    foreach node $level {
        lassign $node x net
        lappend taps [list $x $y $net]
    }
}
puts "clock: [llength $taps] taps"

# Wider wires on Metal4 and Metal5 from the root driver down to the taps
create_ndr -name clk_spine -width {Metal4:Metal5 0.80} -spacing {Metal4:Metal5 0.80}
foreach net $trunk_nets {
    assign_ndr -ndr clk_spine -net [$net getName]
}

# -----------------------------------------------------------------------------
# Clusters below the taps
# -----------------------------------------------------------------------------

set members [dict create]
foreach sink $sinks {
    lassign $sink iterm class gate x y
    set best ""
    set best_distance 1e30
    foreach tap $taps {
        lassign $tap tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $tap
        }
    }
    dict lappend members $best $sink
}

# A gate clone at Y drives its registers itself. Eight clock pins and
# their wire came to 32-41 fF in a row of capture registers, over the
# 35 fF at which the gate's slew reaches the sign-off limit of 150 ps at
# the typical corner, so a clone takes at most four.
# Groups such as the capture registers of a bank spread one bit each along
# a row, so a clone also takes no more than 60 um of width plus height.
set gate_fanout 4
set gate_span   60.0
set x_master    sg13g2_buf_8
set y_master    sg13g2_buf_4
set cell_count  0
set stage_cells [dict create X {} Y {}]

foreach tap $taps {
    lassign $tap tap_x tap_y tap_net
    if {![dict exists $members $tap]} continue
    set tap_sinks [dict get $members $tap]

    # The Y level: sinks of one class and one register-group gate in chunks,
    # each behind a buffer or a clone of that gate
    set upper [dict create]
    set groups [dict create]
    foreach sink $tap_sinks {
        dict lappend groups [list [lindex $sink 1] [lindex $sink 2]] $sink
    }
    foreach key [sorted_group_keys [dict keys $groups]] {
        lassign $key class gate
        if {$gate eq ""} {
            set pieces [chunks [dict get $groups $key] $fanout]
        } else {
            set pieces [chunks [dict get $groups $key] $gate_fanout $gate_span]
        }
        foreach chunk $pieces {
            lassign [centroid $chunk] x y
            dict lappend upper [list $class [expr {$class eq "root" && $gate ne ""}]] [list $chunk $gate $class $x $y]
        }
    }

    # The X level: Y cells of one class in chunks of eight, each behind a
    # buffer or a clone of that class's gate, all on the tap. Below a buffer
    # at X, gate clones and buffers at Y are kept apart, so that the X
    # buffer can be sized for the kind it drives. The kit's only
    # clock gate is weak (0.61 ns into 100 fF), so a clone at X drives a
    # strong buffer beside it and nothing else.
    # A few buffers at Y would leave an X buffer with almost no load, and its
    # sinks early, so they join the gate clones' X cells.
    set plain [list root 0]
    set gated [list root 1]
    if {[dict exists $upper $plain] && [dict exists $upper $gated] && [llength [dict get $upper $plain]] < 3} {
        dict lappend upper $gated {*}[dict get $upper $plain]
        dict unset upper $plain
    }

    # Where that takes more than eight X cells, the kinds share them.
    set x_units {}
    foreach key [lsort [dict keys $upper]] {
        foreach chunk [chunks [dict get $upper $key] $fanout] {
            lappend x_units [list [lindex $key 0] $chunk]
        }
    }
    if {[llength $x_units] > $fanout} {
        set by_class [dict create]
        dict for {key units} $upper {
            dict lappend by_class [lindex $key 0] {*}$units
        }
        set x_units {}
        foreach class [lsort [dict keys $by_class]] {
            foreach chunk [chunks [dict get $by_class $class] $fanout] {
                lappend x_units [list $class $chunk]
            }
        }
    }
    set x_count 0
    foreach x_unit $x_units {
        lassign $x_unit class chunk
        lassign [centroid $chunk] x y
        incr x_count
        if {$class eq "root"} {
            set x_net [clock_buffer clktree_x$cell_count $x_master $x $y $tap_net]
        } else {
            set gate_net [clock_gate_clone [dict get $class_gates $class] $x $y $tap_net]
            set x_net [clock_buffer clktree_x$cell_count $trunk_master [expr {$x + 4.0}] $y $gate_net]
        }
        dict lappend stage_cells X [net_driver $x_net]
        incr cell_count
        foreach y_unit $chunk {
            lassign $y_unit sink_chunk gate unit_class y_x y_y
            if {$gate eq ""} {
                set y_net [clock_buffer clktree_y$cell_count $y_master $y_x $y_y $x_net]
            } else {
                set y_net [clock_gate_clone $gate $y_x $y_y $x_net]
            }
            dict lappend stage_cells Y [net_driver $y_net]
            incr cell_count
            foreach sink $sink_chunk {
                [lindex $sink 0] connect $y_net
            }
        }
    }
    if {$x_count > $fanout} {
        error "clock: tap at ($tap_x, $tap_y) drives $x_count cells"
    }
    puts [format "clock: tap at %.1f %.1f, %d sinks, %d X cells" $tap_x $tap_y [llength $tap_sinks] $x_count]
}

# Gates that lost every sink to their clones elsewhere are removed.
foreach {class gate} $class_gates {
    if {![dict exists $gate_clones $gate]} {
        error "clock: [$gate getName] drives no sink"
    }
}
foreach gate [dict keys $gate_clones] {
    puts "clock: [$gate getName] in [dict get $gate_clones $gate] copies"
}

# -----------------------------------------------------------------------------
# Ungated branch
# -----------------------------------------------------------------------------

# The port registers on clk must clock while the root gate is closed. They
# take a branch of their own from the pin through the points of the
# distribution's path to the west taps, so that the branch has its depth
# and wire length.
set clk_net [[$db_block findBTerm clk] getNet]
set ungated {}
foreach iterm [input_loads $clk_net] {
    if {[$iterm getInst] ne $root_gate} {
        lappend ungated [list $iterm root "" {*}[iterm_point $iterm]]
        $iterm disconnect
    }
}
lassign [centroid $ungated] ungated_x ungated_y
set west_tap [lindex $taps 0]
set free_cells {}
set net $clk_net
foreach {name x y} [list \
        clkfree_root   [expr {$root_right + 8.0}]  [expr {$root_y + 8.0}] \
        clkfree_driver [expr {$root_right + 16.0}] $root_y \
        clkfree_hub    $hub_x                      [expr {$hub_y + 8.0}]] {
    set net [clock_buffer $name $trunk_master $x $y $net]
    lappend free_cells [net_driver $net]
}
set path_x $hub_x
foreach offset [concat 0.0 $offsets] {
    set path_x [expr {$path_x - $offset}]
    set net [clock_buffer clkfree_[expr {round($path_x)}] $trunk_master $path_x [expr {[lindex $west_tap 1] + 8.0}] $net]
    lappend free_cells [net_driver $net]
}
set net [clock_buffer clkfree_x $x_master $ungated_x $ungated_y $net]
lappend free_cells [net_driver $net]
set net [clock_buffer clkfree_y $y_master $ungated_x [expr {$ungated_y + 4.0}] $net]
lappend free_cells [net_driver $net]
foreach sink $ungated {
    [lindex $sink 0] connect $net
}
puts "clock: [llength $ungated] ungated registers on a branch of their own"

detailed_placement

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------

# A gate clone and its driver at X take about 0.2 ns more than a buffer,
# so the X buffers of the ungated class, the Y buffers and the ungated
# branch are sized to bring their sinks' mean arrival nearest to the mean
# of the sinks behind gate clones at X. No size may take a clock pin's
# slew over 0.21 ns at this corner, about the sign-off limit of 150 ps at
# the typical one. Two passes let the Y cells follow their X cells. A swap
# keeps the placement, so the estimated wires stand
# and timing updates incrementally.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set gated_arrivals {}
foreach inst [dict get $stage_cells X] {
    if {[string match clktree_x* [$inst getName]] && [[$inst getMaster] getName] eq $trunk_master} {
        foreach pin [sink_pins $inst] {
            lappend gated_arrivals [get_property [get_pins $pin] arrival_max_rise]
        }
    }
}
set target [mean $gated_arrivals]
puts [format "clock: balance target %.3f ns, the mean over %d sinks behind gate clones" $target [llength $gated_arrivals]]

set all_sizes  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set x_buffers {}
foreach inst [dict get $stage_cells X] {
    if {[[$inst getMaster] getName] ne $trunk_master} {
        lappend x_buffers $inst
    }
}
set y_buffers {}
foreach inst [dict get $stage_cells Y] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend y_buffers $inst
    }
}
foreach pass {1 2} {
    size_level $x_buffers $all_sizes odb
    size_level $y_buffers $leaf_sizes odb
}
# The ungated branch is a chain, and its cells are sized one at a time
# from the pin down.
foreach inst $free_cells {
    size_level [list $inst] [expr {$inst eq [lindex $free_cells end] ? $leaf_sizes : $all_sizes}] odb
}
set balanced [concat $free_cells $x_buffers $y_buffers]

# A gate clone whose clock pins still see over 0.21 ns of slew (registers
# spread along the pin column) hands half of its registers to a new clone
# beside them, where its X cell has room for one more load.
set split 0
foreach inst [dict get $stage_cells Y] {
    if {![is_clock_gate $inst]} continue
    set output [[$inst findITerm GCLK] getNet]
    set pins [input_loads $output]
    lassign [sink_figures [clock_sinks_below $output]] arrival slew
    set x_net [[$inst findITerm CLK] getNet]
    if {$slew <= 0.21 || [llength $pins] < 2 || [llength [input_loads $x_net]] >= $fanout} continue
    set items [lmap pin $pins {list $pin "" "" {*}[iterm_point $pin]}]
    set halves [chunks $items [expr {([llength $items] + 1) / 2}]]
    set moved [lindex $halves 1]
    lassign [centroid $moved] x y
    set original $inst
    foreach {name count} $gate_clones {
        if {[string match "[$name getName]*" [$inst getName]]} {
            set original $name
        }
    }
    set new_net [clock_gate_clone $original $x $y $x_net]
    foreach item $moved {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $new_net
    }
    incr split
}
puts "clock: $split gate clones split for slew"

set sizes [dict create]
foreach inst $balanced {
    dict incr sizes [[$inst getMaster] getName]
}
puts "clock: sized cells [lsort -stride 2 $sizes]"
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set arrivals {}
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e10} {
        lappend arrivals $arrival
    }
}
foreach pin [get_pins -of_objects [get_cells -filter "is_memory"] -filter "name =~ *CLK"] {
    lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
puts [format "clock: %d sinks from %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [mean $arrivals] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
