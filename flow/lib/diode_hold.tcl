# =============================================================================
# diode_hold.tcl    Diode-kept nets freed for clock edits and diodes
# =============================================================================

# keep_diode_nets (flow/lib/diodes.tcl) holds a net dont_touch for the
# repairs where its antenna diodes alone put it over the fanout limit, and
# the flag stays in the database that a round writes. A later round's
# keep_diode_nets passes such a net by, so its diode_kept_nets does not
# list it. The top's clock edits connect buffers to clock nets, and in the
# release run of 77aca37 the mend of 8_eco stopped with ODB-0373 at
# clktop_y167_net, a clock net with seven register clock pins and eleven
# diodes that 7_eco had held.
#
# free_diode_nets frees every dont_touch net with a diode on it and returns
# the names; hold_diode_nets holds again those of them that still exist,
# since a clock edit can remove a net, and returns how many.
proc free_diode_nets {antenna_cell} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || ![$net isDoNotTouch]} continue
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $antenna_cell} {
                $net setDoNotTouch 0
                lappend names [$net getName]
                break
            }
        }
    }
    return $names
}

proc hold_diode_nets {names} {
    set held 0
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} continue
        $net setDoNotTouch 1
        incr held
    }
    return $held
}

# The round's antenna repair (flow/lib/eco_finish.tcl) puts its diodes on
# nets that may be held: in the release run of e91564d its third antenna
# round at the end of 8_eco stopped with ODB-0373 at net29266, which 7_eco
# had held. At the top, each antenna repair therefore runs with the held
# diode nets freed, and holds them again after it, whatever it returns.
if {[info commands repair_antennas_with_nets_held] eq ""} {
    rename repair_antennas repair_antennas_with_nets_held
    proc repair_antennas {args} {
        set names [free_diode_nets $::kit_antenna_cell]
        set code [catch {repair_antennas_with_nets_held {*}$args} result options]
        hold_diode_nets $names
        return -options $options $result
    }
}
