# =============================================================================
# diodes.tcl    Antenna diodes that only the repair counts as fanout
# =============================================================================

# The repair counts an antenna diode as a load against Liberty's fanout
# limit of 8, and sign-off counts it as capacitance only. On the top's
# 9_eco of top_tree_3 the load repair split nets of eight gate clones that
# carried up to 36 diodes, and its new buf_1 drivers came out of routing
# with up to 441 fF and 2.8 ns of slew (a gate-clone enable at -1.822 ns).
# So the diodes of every net whose other loads are within the limit, and
# which the diodes alone put over it, are taken off before the repair; the
# round's antenna check on the detailed routes puts back those that are
# needed (eco_finish.tcl).
proc remove_fanout_diodes {antenna_cell limit} {
    set nets 0
    set removed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch]} continue
        set loads 0
        set diodes {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            if {[[[$iterm getInst] getMaster] getName] eq $antenna_cell} {
                lappend diodes [$iterm getInst]
            }
        }
        if {$loads <= $limit || $loads - [llength $diodes] > $limit || ![llength $diodes]} continue
        foreach diode $diodes {
            odb::dbInst_destroy $diode
        }
        incr nets
        incr removed [llength $diodes]
    }
    puts "diodes: $removed antenna diodes taken off $nets nets that they alone put over a fanout of $limit"
}
