# =============================================================================
# eco_keep.tcl    Top-level rule for nets that a local round could not route
# =============================================================================

# Nets that an earlier attempt of a local round could not route, each
# named by the cell that drives it before the round (flow/lib/eco_local.tcl).
# Such a net crossed a row of macros from one side to the other within the
# row's length, where the router looks for no path. It gets a buf_8 on its
# loads' side of the row, at the row's end or gap nearest to them, which
# takes the loads on that side: both nets then reach the passage within
# their own pins' box. Its antenna diodes are taken off (the detailed
# routes get new ones where they need them), a driving buffer under buf_8
# is sized to buf_8, and both nets are kept out of the round's repairs so
# that neither is split again. A net named twice, or one that crosses no
# row, is kept as it is, with every cell on it.
proc macro_rows {gap} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set rows {}
    foreach box [lsort -integer -index 0 $boxes] {
        lassign $box x0 y0 x1 y1
        set merged 0
        for {set i 0} {$i < [llength $rows]} {incr i} {
            lassign [lindex $rows $i] rx0 ry0 rx1 ry1 gaps
            if {$y0 < $ry1 && $y1 > $ry0 && $x0 - $rx1 < $gap} {
                if {$x0 > $rx1} {
                    lappend gaps [expr {($x0 + $rx1) / 2}]
                }
                lset rows $i [list $rx0 [expr {min($y0, $ry0)}] [expr {max($x1, $rx1)}] [expr {max($y1, $ry1)}] $gaps]
                set merged 1
                break
            }
        }
        if {!$merged} {
            lappend rows [list $x0 $y0 $x1 $y1 {}]
        }
    }
    return $rows
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set rows [macro_rows [expr {40 * $dbu}]]
set edge [expr {5 * $dbu}]
dict for {key count} $named {
    lassign $key inst_name pin_name
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL" || [set driver [$inst findITerm $pin_name]] eq "NULL" || [set net [$driver getNet]] eq "NULL"} {
        error "eco_local: $keep_file names $inst_name/$pin_name, which drives no net"
    }
    incr kept_nets

    # The row that the net crosses, and the loads beyond it
    lassign [iterm_centre $driver] driver_x driver_y
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [iterm_centre $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set crossed ""
    foreach row $rows {
        lassign $row rx0 ry0 rx1 ry1
        if {[tcl::mathfunc::min {*}$ys] < $ry0 + $edge && [tcl::mathfunc::max {*}$ys] > $ry1 - $edge
            && [tcl::mathfunc::min {*}$xs] > $rx0 && [tcl::mathfunc::max {*}$xs] < $rx1
            && ($driver_y >= $ry1 - $edge || $driver_y <= $ry0 + $edge)} {
            set crossed $row
            break
        }
    }
    if {$count > 1 || $crossed eq ""} {
        keep_net_as_is $net
        puts "eco_local: [$net getName], driven by $inst_name/$pin_name, kept as it is"
        continue
    }
    lassign $crossed rx0 ry0 rx1 ry1 gaps
    set above [expr {$driver_y >= $ry1 - $edge}]
    set far {}
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] getName] eq $kit_antenna_cell} {
            lappend diodes $load
            continue
        }
        lassign [iterm_centre $iterm] x y
        if {($above && $y < $ry0 + $edge) || (!$above && $y > $ry1 - $edge)} {
            lappend far $iterm
        }
    }
    foreach diode $diodes {
        odb::dbInst_destroy $diode
    }
    set centre_x [expr {[tcl::mathop::+ {*}[lmap iterm $far {lindex [iterm_centre $iterm] 0}]] / double([llength $far])}]
    set passage ""
    foreach x [concat [expr {$rx0 - 10 * $dbu}] [expr {$rx1 + 10 * $dbu}] $gaps] {
        if {$passage eq "" || abs($x - $centre_x) < abs($passage - $centre_x)} {
            set passage $x
        }
    }
    set passage_y [expr {$above ? $ry0 - 10 * $dbu : $ry1 + 10 * $dbu}]
    set net_name [$net getName]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 -net [sta::find_net $net_name] \
        -load_pins [lmap iterm $far {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}] \
        -location [list [expr {$passage / double($dbu)}] [expr {$passage_y / double($dbu)}]] \
        -buffer_name keep_buf_${eco_stage}_$kept_nets -net_name keep_net_${eco_stage}_$kept_nets]]
    if {[regexp {^sg13g2_buf_([0-9]+)$} [[$inst getMaster] getName] -> size] && $size < 8} {
        replace_cell [sta::find_instance $inst_name] sg13g2_buf_8
    }
    $net setDoNotTouch 1
    [[$buffer findITerm X] getNet] setDoNotTouch 1
    puts [format "eco_local: %s, driven by %s/%s across a row of macros: %d diodes off, %d loads to %s at (%.1f, %.1f)" \
        $net_name $inst_name $pin_name [llength $diodes] [llength $far] [$buffer getName] \
        [expr {$passage / double($dbu)}] [expr {$passage_y / double($dbu)}]]
}
