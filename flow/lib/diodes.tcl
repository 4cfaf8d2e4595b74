# =============================================================================
# diodes.tcl    Nets that only their antenna diodes put over the fanout limit
# =============================================================================

# The repair counts an antenna diode as a load against Liberty's fanout
# limit of 8, and sign-off counts it as capacitance only. On the top's
# 9_eco of top_tree_3 the load repair split gate-clone nets that carried up
# to 36 diodes, and its new buf_1 drivers came out of routing with up to
# 441 fF and 2.8 ns of slew (a gate-clone enable at -1.822 ns in sign-off's
# timing); one of the new nets also stopped global routing (GRT-0183).
# Taking such diodes off before the repair, and letting the round's
# antenna check put back the ones needed, crashed the antenna repair at
# the round's end three times (signal 11 in RepairAntennas::setDiodeLoc),
# with the diodes taken off before and after incremental routing started
# and with their nets' wires taken up. So each net whose other loads are
# within the limit, and which its diodes alone put over it, is kept out of
# the round's repairs instead (diode_kept_nets lists them for a level's own
# edits).
set diode_kept_nets {}
proc keep_diode_nets {antenna_cell limit} {
    set nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch]} continue
        set loads 0
        set diodes 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            if {[[[$iterm getInst] getMaster] getName] eq $antenna_cell} {
                incr diodes
            }
        }
        if {$loads <= $limit || $loads - $diodes > $limit || !$diodes} continue
        $net setDoNotTouch 1
        lappend ::diode_kept_nets $net
        incr nets
    }
    puts "diodes: $nets nets that their antenna diodes alone put over a fanout of $limit kept out of the repairs"
}
