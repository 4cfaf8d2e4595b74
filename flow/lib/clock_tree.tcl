# =============================================================================
# clock_tree.tcl    Clock tree built level by level below a root net
# =============================================================================

# The top's registers and SRAMs get the engine's structure (see
# flow/fdc_engine/clock.tcl; both take their cells from
# flow/lib/clock_cells.tcl): a driver, a hub, spines that split in x to taps
# of one depth and wire length, and two cells X and Y below every tap, with
# the level's RTL gates cloned at X and the register-group gates at Y.
source [file join [file dirname [info script]] clock_pull.tcl]
source [file join [file dirname [info script]] clock_cells.tcl]

set gate_fanout 4
set gate_span   60.0
set sinks {}

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------

# root_net: the net whose loads become the tree's sinks. RTL gates on it
# (instances named u_*) are cloned at X, the others at Y. driver, hub: (x y)
# in microns. spines: y of each spine. offsets: the splits in x. w_level:
# a level of buffers between each tap and its X cells. wide: the rule of
# 0.8 um wires on Metal4 and Metal5 from the driver to the taps.
proc build_gated_tree {prefix root_net driver hub spines offsets {w_level 0} {wide 1}} {
    global db_block fanout gate_fanout gate_span gate_clones sinks stage_cells taps target

    set class_gates [dict create]
    foreach iterm [input_loads $root_net] {
        set inst [$iterm getInst]
        if {[is_clock_gate $inst] && [string match u_* [$inst getName]]} {
            dict set class_gates [$inst getName] $inst
            $iterm disconnect
            record_sinks [[$inst findITerm GCLK] getNet] [$inst getName]
        }
    }
    record_sinks $root_net root
    puts "clock: [llength $sinks] sinks below [$root_net getName], [dict size $class_gates] gates cloned at X"

    # Distribution
    set trunk_master sg13g2_buf_16
    lassign $hub hub_x hub_y
    set trunk_nets {}
    set driver_net [clock_buffer ${prefix}_root $trunk_master {*}$driver $root_net]
    set hub_net [clock_buffer ${prefix}_hub $trunk_master $hub_x $hub_y $driver_net]
    lappend trunk_nets $driver_net $hub_net
    set taps {}
    set index 0
    foreach y $spines {
        set level [list [list $hub_x [clock_buffer ${prefix}_spine$index $trunk_master $hub_x $y $hub_net]]]
        lappend trunk_nets [lindex $level 0 1]
        set depth 0
        foreach offset $offsets {
            incr depth
            set next {}
            set count 0
            foreach node $level {
                lassign $node x net
                foreach side {-1 1} {
                    set child_x [expr {$x + $side * $offset}]
                    set child [clock_buffer ${prefix}_spine${index}_${depth}_$count $trunk_master $child_x $y $net]
                    lappend next [list $child_x $child]
                    incr count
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
        incr index
    }
    if {$wide} {
        create_ndr -name ${prefix}_spine -width {Metal4:Metal5 0.80} -spacing {Metal4:Metal5 0.80}
        foreach net $trunk_nets {
            assign_ndr -ndr ${prefix}_spine -net [$net getName]
        }
    }

    # Sinks to their nearest tap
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

    set stage_cells [dict create W {} X {} Y {}]
    set cell_count 0
    foreach tap $taps {
        lassign $tap tap_x tap_y tap_net
        if {![dict exists $members $tap]} continue
        set tap_sinks [dict get $members $tap]

        # Y level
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
        set plain [list root 0]
        set gated [list root 1]
        if {[dict exists $upper $plain] && [dict exists $upper $gated] && [llength [dict get $upper $plain]] < 3} {
            dict lappend upper $gated {*}[dict get $upper $plain]
            dict unset upper $plain
        }

        # X level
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
        # With a W level, every tap drives buf_16 cells that each feed up to
        # eight X cells, so that dense taps keep the fanout limit and every
        # sink keeps one depth.
        set placed_units {}
        foreach x_unit $x_units {
            lassign $x_unit class chunk
            lappend placed_units [list $class $chunk "" {*}[centroid $chunk]]
        }
        if {$w_level} {
            set w_groups [chunks $placed_units $fanout]
        } elseif {[llength $x_units] > $fanout} {
            error "clock: tap at ($tap_x, $tap_y) needs [llength $x_units] cells"
        } else {
            set w_groups [list $placed_units]
        }
        foreach w_group $w_groups {
          if {$w_level} {
            set feed_net [clock_buffer ${prefix}_w$cell_count $trunk_master {*}[centroid $w_group] $tap_net]
            dict lappend stage_cells W [net_driver $feed_net]
            incr cell_count
          } else {
            set feed_net $tap_net
          }
          foreach x_unit $w_group {
            lassign $x_unit class chunk unused x y
            if {$class eq "root"} {
                set x_net [clock_buffer ${prefix}_x$cell_count sg13g2_buf_8 $x $y $feed_net]
            } else {
                set gate_net [clock_gate_clone [dict get $class_gates $class] $x $y $feed_net]
                set x_net [clock_buffer ${prefix}_x$cell_count $trunk_master [expr {$x + 4.0}] $y $gate_net]
            }
            dict lappend stage_cells X [net_driver $x_net]
            incr cell_count
            foreach y_unit $chunk {
                lassign $y_unit sink_chunk gate unit_class y_x y_y
                if {$gate eq ""} {
                    set y_net [clock_buffer ${prefix}_y$cell_count sg13g2_buf_4 $y_x $y_y $x_net]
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
        }
        puts [format "clock: tap at %.1f %.1f, %d sinks, %d X cells" $tap_x $tap_y [llength $tap_sinks] [llength $x_units]]
    }
    detailed_placement

    # Balance, as in the engine's tree
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set gated_arrivals {}
    foreach inst [dict get $stage_cells X] {
        if {[[$inst getMaster] getName] eq $trunk_master} {
            foreach pin [sink_pins $inst] {
                lappend gated_arrivals [get_property [get_pins $pin] arrival_max_rise]
            }
        }
    }
    set target [mean $gated_arrivals]
    puts [format "clock: balance target %.3f ns over %d sinks behind gate clones" $target [llength $gated_arrivals]]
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
        size_level $x_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
        size_level $y_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
    }

    # Gate clones over the slew limit hand half their registers to a new
    # clone, where the X cell has room.
    set split 0
    foreach inst [dict get $stage_cells Y] {
        if {![is_clock_gate $inst]} continue
        set output [[$inst findITerm GCLK] getNet]
        set pins [input_loads $output]
        lassign [sink_figures [clock_sinks_below $output]] arrival slew
        set x_net [[$inst findITerm CLK] getNet]
        if {$slew <= 0.21 || [llength $pins] < 2 || [llength [input_loads $x_net]] >= $fanout} continue
        set items [lmap pin $pins {list $pin "" "" {*}[iterm_point $pin]}]
        set moved [lindex [chunks $items [expr {([llength $items] + 1) / 2}]] 1]
        lassign [centroid $moved] x y
        set original $inst
        foreach name [dict keys $gate_clones] {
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
    detailed_placement
    estimate_parasitics -placement
}
