# =============================================================================
# clock.tcl    Transform engine clock tree
# =============================================================================

# The Liberty fanout limit of 8 binds the tree as well, so leaf clusters hold
# at most 8 sinks. The tree uses the ordinary buffers, since the kit has no
# dedicated clock cells. The bank clock pins stay on the tree and inside its
# balance, because the top's clock budget counts every sink of both levels.

# The kit's only clock gate, slgcp_1, drove the long wires to the first
# buffers of its subtrees itself: 112 fF at the root gate (0.61 ns) and
# 192 fF at the BIST gate (0.89 ns, 1.2 ns slew) in engine_clk_2. A
# sg13g2_buf_16 beside each of the three gates of the RTL now takes those
# wires. They go in ahead of the tree, so that its balance counts them: put
# in after it, they moved the gated registers 0.4 ns apart from the others.
set db_block [ord::get_db_block]
set driver_master [[ord::get_db] findMaster sg13g2_buf_16]
foreach name {u_gate_root.u_gate u_gate_datapath.u_gate u_gate_bist.u_gate} {
    set gate [$db_block findInst $name]
    set gclk [$gate findITerm GCLK]
    set net [$gclk getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set short [string map {u_gate_ "" .u_gate ""} $name]
    set buffer [odb::dbInst_create $db_block $driver_master "clkdrv_$short"]
    set output [odb::dbNet_create $db_block "clkdrv_${short}_net"]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    lassign [$gate getLocation] x y
    $buffer setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
    $buffer setPlacementStatus PLACED
    puts "clock drivers: $name drives [llength $loads] loads through clkdrv_$short"
}
detailed_placement

# The tree builder takes the largest buffer of the list for its sinks and
# the root buffer for its delay chains: with buf_16 in the list, all 707 of
# its buffers were buf_16 (32,070 um2, 12 to 14% of the cell area in the
# bins where detailed routing of engine_clk_2 stalled). Without it the
# sinks take buf_8, for the same mean arrival (4.06 ns).
clock_tree_synthesis \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200 \
    -dont_use_dummy_load \
    -obstruction_aware \
    -repair_clock_nets

repair_clock_nets

# The ungated port registers sit on a small branch of their own, which the
# tree builder balanced against the two gate levels with a chain of 33 delay
# buffers (3.9 ns, engine_clk_1), later than the leaf clock gates whose
# enables they drive. The chain's first buffers are dropped until the
# branch arrives at the mean of every register clock pin.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $flow_lib/clock_pull.tcl
clock_pull {cfg_enable_q$_DFF_PN0_ bist_start_q$_DFF_PN0_}
