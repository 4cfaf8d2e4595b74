# =============================================================================
# eco_local.tcl    Stage 9: local ECO on the routed database
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# Routing every net again in the second round moved the worst paths as much
# as the round had gained. This round keeps every wire that it does not
# touch: unchanged cells are locked while new and resized ones are
# legalised, and only the nets on those cells are routed again.
set eco_from  $::env(FDC_ECO_FROM)
set eco_stage $::env(FDC_ECO_STAGE)
read_db $build_dir/$eco_from.odb
read_libraries
set_parasitics
set ::clock_tree_built 1
read_constraints $block_dir/func.sdc
set_dont_use $kit_dont_use

# Sign-off's extraction alone, since incremental global routing refuses it
# with placement estimates under it (EST-0104). Sizing changes no net, and
# the few buffers that repair adds are placed beside their loads.
set spef_dir $::env(FDC_ECO_SPEF)
read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

remove_fillers
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

source $flow_lib/groute.tcl
global_route -start_incremental
source $flow_lib/diodes.tcl
keep_diode_nets $kit_antenna_cell 8

# Nets that an earlier attempt of this round could not route (see the end
# of the edits), each named in the keep file by the cell that drives it
# before the round, are kept out of its repairs with every cell on them, or
# treated by the level's own rule where it has one.
proc keep_net_as_is {net} {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}
set keep_file $build_dir/${eco_stage}_keep.txt
set kept_nets 0
if {[file exists $keep_file]} {
    set named [dict create]
    set handle [open $keep_file]
    foreach line [split [string trim [read $handle]] \n] {
        dict incr named $line
    }
    close $handle
    if {[file exists $block_dir/eco_keep.tcl]} {
        source $block_dir/eco_keep.tcl
    } else {
        dict for {key count} $named {
            lassign $key inst_name pin_name
            set inst [[ord::get_db_block] findInst $inst_name]
            if {$inst eq "NULL" || [set driver [$inst findITerm $pin_name]] eq "NULL" || [set net [$driver getNet]] eq "NULL"} {
                error "eco_local: $keep_file names $inst_name/$pin_name, which drives no net"
            }
            keep_net_as_is $net
            puts "eco_local: [$net getName], driven by $inst_name/$pin_name, kept as it is"
            incr kept_nets
        }
    }
}

repair_design -slew_margin 20 -cap_margin 20

# repair_design left a bank data pin at 0.615 ns against the macro's own
# limit of 0.595 ns through three rounds, so a buffer that drives an SRAM
# input within a tenth of its slew limit is sized up here.
foreach pin [get_pins -of_objects [get_cells -filter "is_memory"] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < 0.9 * 0.5952} continue
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} continue
    set cell [get_cells -of_objects $driver]
    if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
    if {![regexp {^sg13g2_buf_([0-9]+)$} [get_property $cell ref_name] -> size] || $size >= 8} continue
    replace_cell $cell sg13g2_buf_[expr {$size * 2 >= 4 ? 8 : 4}]
    puts [format "eco_local: %s at %.3f ns, %s sized up" [get_full_name $pin] $slew [get_full_name $cell]]
}

# A level's own edits, where it has any
if {[file exists $block_dir/eco_local.tcl]} {
    source $block_dir/eco_local.tcl
}

# Buffer removal crashed the second local round (signal 11 in
# estimateSlewsAfterBufferRemoval), and a local round removes none anyway.
repair_timing -setup -setup_margin 0.2 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin 0.08
read_constraints $block_dir/shift.sdc
repair_timing -hold -hold_margin 0.08
read_constraints $block_dir/func.sdc

# A hold buffer can land on a long net (one drove 311.8 fF at the top), so
# loads and slews are repaired once more, and hold after that. This repair
# builds its trees from the global routes, and on the engine's 9_eco of
# engine_clk_3 it stopped on a net whose global route reached one of its
# two pins (RSZ-0074), also with the changed nets routed globally again
# before it. It is then left out, the log says so, and sign-off's
# electrical check shows what it would have repaired.
if {[catch {repair_design -slew_margin 20 -cap_margin 20} message]} {
    puts "eco_local: second load and slew repair stopped: $message"
}
repair_timing -hold -hold_margin 0.08
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Unchanged cells stay where they are
set changed {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } elseif {![[$inst getMaster] isBlock]} {
        lappend changed $inst
    }
}
adopt_group_buffers
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Nets on new, resized or moved cells are routed again
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master x y
        if {[list $x $y] ne [$inst getLocation] && [lsearch -exact $changed $inst] < 0} {
            lappend changed $inst
        }
    }
}
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        dict set nets [$net getName] $net
    }
}
# Nets with a non-default rule (the top's clock trunks) are routed again in
# every round. The detailed router reworks wires near the edits, and on
# nets without a guide of their own it left three trunk nets open in the
# top's 9_eco of top_clk_2 (a Metal2 gap between a via and the pin).
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
    }
}
dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
}
puts "eco_local: [llength $changed] cells changed, wires of [dict size $nets] nets taken up"
# The incremental global router routes a changed net near its pins only,
# and stops where it finds no path there (GRT-0183, heap underflow in its
# 3D maze routing, a known fault of the installed version). On the top's
# 9_eco of top_tree_3 the load repair had split the enable net of eight
# register-group gate clones in the channel between two SRAM rows, driven
# from the band above u_sram_weight, and one of the new nets failed. The
# routing state is then lost, so the round ends with status 3 and names
# the net's driver before the round in its keep file, and the stage's make
# rule runs it again with that net kept as it is.
utl::redirectStringBegin
set failed [catch {global_route -end_incremental -allow_congestion} message]
set route_log [utl::redirectStringEnd]
puts -nonewline $route_log
if {$failed} {
    if {![regexp {GRT-0183\] Net (\S+): heap underflow} $route_log -> failed_net]} {
        error $message
    }
    # From the failed net up through the cells that the round added
    set net [[ord::get_db_block] findNet $failed_net]
    set driver ""
    for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
        set output ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        if {$output eq ""} break
        set inst [$output getInst]
        if {[dict exists $before [$inst getName]]} {
            set driver "[$inst getName] [[$output getMTerm] getName]"
            break
        }
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
    }
    if {$driver eq ""} {
        error "eco_local: global routing stopped on $failed_net, whose driver before the round was not found"
    }
    set handle [open $keep_file a]
    puts $handle $driver
    close $handle
    puts "eco_local: global routing stopped on $failed_net; the net driven by $driver is kept in the next attempt"
    exit 3
}

# -----------------------------------------------------------------------------
# Route and finish
# -----------------------------------------------------------------------------

set eco_script eco_local
source $flow_lib/eco_finish.tcl
