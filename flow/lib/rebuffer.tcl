# =============================================================================
# rebuffer.tcl    Removal of buffer chains left by timing repair
# =============================================================================

# repair_timing can string dozens of rebuffer cells on one side branch and
# then fail on that path (the top's sweep adders had chains of 60, at
# -2.37 ns). Chains of at least $min_length such cells are removed after
# each repair, and shorter ones stay.
proc remove_rebuffer_chains {min_length} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue

        # Start only at the head of a chain
        set input [[$inst findITerm A] getNet]
        set head 1
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
                set head 0
            }
        }
        if {!$head} continue

        set chain [list [$inst getName]]
        set current $inst
        while 1 {
            set loads {}
            foreach iterm [[[$current findITerm X] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads [$iterm getInst]
                }
            }
            if {[llength $loads] != 1 || ![string match rebuffer* [[lindex $loads 0] getName]]} break
            set current [lindex $loads 0]
            lappend chain [$current getName]
        }
        if {[llength $chain] >= $min_length} {
            lappend names {*}$chain
        }
    }

    # remove_buffers with no names removes every buffer, so it runs only
    # with a list.
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    puts "rebuffer: [llength $names] cells removed from chains of $min_length or more"
}

# -----------------------------------------------------------------------------
# Reset trees
# -----------------------------------------------------------------------------

# repair_design builds each reset's fanout tree from the smallest buffer,
# and the chains of buf_1 that result took 2.6 ns from the engine's rst_n
# port to its registers' reset pins (recovery -0.73 ns at 6_final of
# engine_clk_1) and 5.5 ns from the top's reset register (recovery
# -0.645 ns, top_clk_1). Every buffer whose output reaches a register's
# reset pin, directly or through other buffers, is sized up to $master.
proc size_up_reset_trees {master} {
    set block [ord::get_db_block]
    set new_master [[ord::get_db] findMaster $master]
    if {$new_master eq "NULL"} {
        error "size_up_reset_trees: no cell $master"
    }
    set size [regsub {^.*_} $master ""]
    set pending {}
    foreach inst [$block getInsts] {
        set pin [$inst findITerm RESET_B]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            lappend pending [$pin getNet]
        }
    }
    set seen [dict create]
    set sized 0
    set buffers 0
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {![regexp {^sg13g2_buf_([0-9]+)$} [[$driver getMaster] getName] -> driver_size]} continue
            incr buffers
            if {$driver_size < $size} {
                $driver swapMaster $new_master
                incr sized
            }
            set input [[$driver findITerm A] getNet]
            if {$input ne "NULL"} {
                lappend pending $input
            }
        }
    }
    if {$buffers == 0} {
        error "size_up_reset_trees: no buffer drives a reset pin"
    }
    puts "reset trees: $sized of $buffers buffers sized up to $master"
}
