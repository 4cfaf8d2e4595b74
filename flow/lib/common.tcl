# =============================================================================
# common.tcl    Session setup shared by the OpenROAD stages
# =============================================================================

set flow_lib [file dirname [info script]]
source $flow_lib/kit.tcl

set block     $::env(FDC_BLOCK)
set build_dir $::env(FDC_BUILD)
set block_dir [file join [file dirname $flow_lib] $block]
source $block_dir/setup.tcl

file mkdir $build_dir/reports

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

proc read_lefs {} {
    read_lef $::kit_tech_lef
    read_lef $::kit_cell_lef
    foreach master $::block_srams {
        read_lef [kit_sram_lef $master]
    }
    foreach lef $::block_lefs {
        read_lef $lef
    }
}

# Setup is repaired at the slow corner and hold at the fast one, in one
# session. Sign-off times each corner alone.
proc read_libraries {} {
    define_corners slow fast
    foreach corner {slow fast} {
        read_liberty -corner $corner [dict get $::kit_cell_lib $corner]
        foreach master $::block_srams {
            read_liberty -corner $corner [kit_sram_lib $master $corner]
        }
        foreach lib [dict get $::block_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# The platform's layer figures, scaled up to what sign-off's slow-corner
# extraction gives. On the engine's 6_final stage of run engine_clk_1,
# placement estimates at the platform's figures read a worst setup slack of
# -0.488 ns (total -4.15 ns) where sign-off's extraction read -2.278 ns
# (total -124.8 ns); scaled by 1.3 they read -1.567 ns (-103.9 ns) and by
# 1.6, -2.659 ns (-370.3 ns). Repair before routing therefore saw almost
# none of the paths that failed after it (runs/closure_runs.rst, run
# rc_corr_1). Global routes follow the nets' detours, and on the top they
# came within 1.2 times of the extraction on nets over 50 fF and 1.0 over
# all nets (runs/top_eco.rst), so estimates on global routes take 1.2.
# Vias keep the platform's figures.
set rc_scale        1.4
set rc_scale_global 1.2

proc set_parasitics {{scale ""}} {
    if {$scale eq ""} {
        set scale $::rc_scale
    }
    set stream [open $::kit_platform/setRC.tcl]
    set text [read $stream]
    close $stream
    set scaled 0
    foreach line [split $text \n] {
        if {[regexp {^\s*(set_layer_rc -layer \S+|set_wire_rc -\S+) -resistance (\S+) -capacitance (\S+)\s*$} \
                $line -> head r c]} {
            {*}$head -resistance [expr {$r * $scale}] -capacitance [expr {$c * $scale}]
            incr scaled
        } elseif {[regexp {^\s*set_layer_rc } $line]} {
            eval $line
        } elseif {[regexp {^\s*[^#\s]} $line]} {
            error "set_parasitics: unparsed line in setRC.tcl: $line"
        }
    }
    if {$scaled != 7} {
        error "set_parasitics: $scaled layer and wire figures scaled, 7 expected"
    }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# A constraint that names nothing stops the run here, not at sign-off.
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set text [utl::teeStringEnd]
    set misses [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*not found[^\n]*} $text]
    if {[llength $misses]} {
        error "$sdc names objects that do not exist:\n[join $misses \n]"
    }
}

# -----------------------------------------------------------------------------
# Stage databases
# -----------------------------------------------------------------------------

proc load_stage {name} {
    read_db $::build_dir/$name.odb
    read_libraries
    set_parasitics
    read_constraints $::block_sdc
}

# Cells added by repair and scan get their supply pins before each save.
proc save_stage {name} {
    global_connect
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
    write_verilog $::build_dir/$name.v
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

proc report_stage {name} {
    set file $::build_dir/reports/$name.rpt
    utl::redirectFileBegin $file
    puts "== $::block $name"
    report_design_area
    report_tns -digits 3
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 -corner slow
    report_checks -path_delay min -group_path_count 3 -digits 3 -corner fast
    utl::redirectFileEnd
    puts "Report: $file"
}

# The number of cells that are neither buffers, inverters, ties nor filler,
# for comparison with the planned size.
proc count_logic_cells {} {
    set total 0
    set logic 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} continue
        incr total
        if {[regexp {^sg13g2_(buf|inv|tie|fill|decap|antenna)} $master]} continue
        incr logic
    }
    return [list $total $logic]
}

# -----------------------------------------------------------------------------
# Placement groups
# -----------------------------------------------------------------------------

# A buffer that repair or hold repair puts between a port and a group's
# members, with no other load or driver, joins that group before
# legalisation. Left out of an exclusive region, such buffers were
# legalised into the band beyond the banks. Buffers that also reach cells
# outside the group stay out, or the region overflows.
proc signal_net {net} {
    return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}

proc adopt_group_buffers {} {
    set block [ord::get_db_block]
    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
        set group "NULL"
        set outside 0
        foreach iterm [$inst getITerms] {
            if {![signal_net [$iterm getNet]]} continue
            foreach other [[$iterm getNet] getITerms] {
                set owner [$other getInst]
                if {$owner eq $inst} continue
                if {[$owner getGroup] eq "NULL"} {
                    set outside 1
                } else {
                    set group [$owner getGroup]
                }
            }
        }
        if {!$outside && $group ne "NULL"} {
            $group addInst $inst
            incr adopted
        }
    }
    if {$adopted} {
        puts "groups: $adopted buffers joined their neighbours' group"
    }
}
