# =============================================================================
# clock_cells.tcl    Cells, clusters and sizing of the trees built level by level
# =============================================================================

# The engine's tree (flow/fdc_engine/clock.tcl) and the top's
# (flow/lib/clock_tree.tcl) share these procedures. Every net holds at most
# eight loads, the Liberty fanout limit that sign-off holds clocks to.

set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]
set fanout   8
set gate_clones [dict create]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc iterm_point {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_clock_gate {inst} {
    return [string match sg13g2_slgcp_* [[$inst getMaster] getName]]
}

# A cell centred on (x, y) in microns, its input on input_net and its output
# on a new clock net, which is returned
proc place_clock_cell {inst x y} {
    set master [$inst getMaster]
    set left [expr {round($x * $::dbu - [$master getWidth] / 2)}]
    set bottom [expr {round($y * $::dbu - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {max(0, $left)}] [expr {max(0, $bottom)}]
    $inst setPlacementStatus PLACED
}

proc clock_buffer {name master x y input_net} {
    set inst [odb::dbInst_create $::db_block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $::db_block "${name}_net"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output
    place_clock_cell $inst $x $y
    return $output
}

# A gate that takes the original's enable and test enable. The original
# serves as the first clone and keeps its name and output net.
proc clock_gate_clone {original x y input_net} {
    set count [expr {[dict exists $::gate_clones $original] ? [dict get $::gate_clones $original] : 0}]
    dict set ::gate_clones $original [expr {$count + 1}]
    if {$count == 0} {
        set inst $original
        set output [[$inst findITerm GCLK] getNet]
        [$inst findITerm CLK] disconnect
    } else {
        set name "[$original getName]_clone$count"
        set inst [odb::dbInst_create $::db_block [$original getMaster] $name]
        set output [odb::dbNet_create $::db_block "${name}_net"]
        $output setSigType CLOCK
        foreach pin {GATE SCE} {
            [$inst findITerm $pin] connect [[$original findITerm $pin] getNet]
        }
        [$inst findITerm GCLK] connect $output
    }
    [$inst findITerm CLK] connect $input_net
    place_clock_cell $inst $x $y
    return $output
}

proc record_sinks {net class} {
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[is_clock_gate $inst]} {
            set below [[$inst findITerm GCLK] getNet]
            foreach sink [input_loads $below] {
                if {[is_clock_gate [$sink getInst]]} {
                    error "clock: gate [[$sink getInst] getName] sits three levels below the root"
                }
                lappend ::sinks [list $sink $class $inst {*}[iterm_point $sink]]
                $sink disconnect
            }
        } elseif {![[$inst getMaster] isBlock] && ![string match *DFF* [$inst getName]] \
                && ![regexp {dfrbp|sdfrbp|dllrq} [[$inst getMaster] getName]]} {
            error "clock: [$inst getName] ([[$inst getMaster] getName]) on $net is no register, gate or macro"
        } else {
            lappend ::sinks [list $iterm $class "" {*}[iterm_point $iterm]]
            $iterm disconnect
        }
    }
}

# Items are lists whose elements 3 and 4 are x and y. They are cut into
# chunks of at most size items, and at most span um of width plus height,
# by halving along the wider side.
proc chunks {items size {span 1e30}} {
    set count [llength $items]
    set xs [lsort -real [lmap item $items {lindex $item 3}]]
    set ys [lsort -real [lmap item $items {lindex $item 4}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {$count <= 1 || $count <= $size && $width + $height <= $span} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 3 : 4}]
    set sorted [lsort -real -index $axis $items]
    set parts [expr {max(2, ($count + $size - 1) / $size)}]
    set first [expr {round(double($count) * (($parts + 1) / 2) / $parts)}]
    return [concat [chunks [lrange $sorted 0 [expr {$first - 1}]] $size $span] \
                   [chunks [lrange $sorted $first end] $size $span]]
}

proc centroid {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 3]}]
        set y [expr {$y + [lindex $item 4]}]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc sink_pins {inst} {
    return [clock_sinks_below [[$inst findITerm X] getNet]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc sink_figures {pins} {
    set arrivals {}
    set slew 0.0
    foreach pin $pins {
        set sta_pin [get_pins $pin]
        lappend arrivals [get_property $sta_pin arrival_max_rise]
        set slew [expr {max($slew, [get_property $sta_pin slew_max])}]
    }
    return [list [mean $arrivals] $slew]
}

# Group keys {class gate} in the order of class and gate name. Sorted as
# they stand, the keys ordered gates by their database handles, which
# follow memory addresses: the engine's tree stage, run on one placement
# from two build folders, numbered and legalised its cells differently.
proc sorted_group_keys {keys} {
    set named [lmap key $keys {
        lassign $key class gate
        list [list $class [expr {$gate eq "" ? "" : [$gate getName]}]] $key
    }]
    return [lmap item [lsort -index 0 $named] {lindex $item 1}]
}

proc swap_cell {inst master swap} {
    if {$swap eq "odb"} {
        $inst swapMaster [[ord::get_db] findMaster $master]
    } else {
        replace_cell [get_cells [$inst getName]] $master
    }
}

# A swap drops the estimated wires of the cell's nets, so every candidate
# size is timed with all cells of one level at that size and the wires
# estimated again. The engine's tree swaps masters in the database, the
# top's through the resizer (swap odb or rsz).
proc size_level {cells sizes {swap rsz}} {
    set pins [dict create]
    foreach inst $cells {
        dict set pins $inst [sink_pins $inst]
    }
    set figures [dict create]
    foreach size $sizes {
        foreach inst $cells {
            swap_cell $inst $size $swap
        }
        estimate_parasitics -placement
        foreach inst $cells {
            lassign [sink_figures [dict get $pins $inst]] arrival slew
            set error [expr {abs($arrival - $::target)}]
            if {$slew > 0.21} {
                set error [expr {$error + 10.0}]
            }
            dict set figures $inst $size $error
        }
    }
    foreach inst $cells {
        set best [lindex [lsort -real -stride 2 -index 1 [dict get $figures $inst]] 0]
        swap_cell $inst $best $swap
    }
    estimate_parasitics -placement
}
