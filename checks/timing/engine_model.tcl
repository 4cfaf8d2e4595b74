# =============================================================================
# engine_model.tcl    Worst slack through each engine pin
# =============================================================================

source [file join [file dirname [info script]] .. .. flow lib kit.tcl]

set view    $::env(ENGINE_MODEL_VIEW)
set corner  $::env(ENGINE_MODEL_CORNER)
set out     $::env(ENGINE_MODEL_OUT)
set engines {u_eng_xa u_eng_xb u_eng_ifft u_eng_err}
set started [clock milliseconds]

proc note {text} {
    puts "engine_model: $text"
}

proc seconds {} {
    return [format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

if {$view ni {flat model} || $corner ni {slow fast}} {
    error "view $view at corner $corner: the view is flat or model, the corner slow or fast"
}

set inputs [list top_netlist $::env(ENGINE_MODEL_TOP_NETLIST) \
                 top_spef    $::env(ENGINE_MODEL_TOP_SPEF) \
                 sdc         $::env(ENGINE_MODEL_SDC)]
if {$view eq "flat"} {
    lappend inputs engine_netlist $::env(ENGINE_MODEL_ENGINE_NETLIST) \
                   engine_spef    $::env(ENGINE_MODEL_ENGINE_SPEF)
} else {
    lappend inputs engine_lib $::env(ENGINE_MODEL_ENGINE_LIB)
}
foreach {role path} $inputs {
    if {![file isfile $path] || ![file readable $path]} {
        error "$role $path is missing or not readable"
    }
    set input($role) $path
    note "$role $path"
}

# -----------------------------------------------------------------------------
# Libraries and link
# -----------------------------------------------------------------------------

read_liberty [dict get $kit_cell_lib $corner]
foreach master $kit_srams {
    read_liberty [kit_sram_lib $master $corner]
}
if {$view eq "flat"} {
    read_verilog $input(engine_netlist)
} else {
    read_liberty $input(engine_lib)
}
read_verilog $input(top_netlist)
link_design fdc_top

set unlinked 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
        incr unlinked
    }
}
if {$unlinked} {
    error "$unlinked leaf instances have no Liberty cell"
}

# A flat engine is a hierarchical instance of the netlist, a model engine a
# leaf instance of the Liberty cell
foreach engine $engines {
    set inst [get_cells -quiet $engine]
    if {$inst eq "" || [get_property $inst ref_name] ne "fdc_engine"} {
        error "$engine is not an instance of fdc_engine"
    }
    if {[get_property $inst is_hierarchical] != ($view eq "flat")} {
        error "$engine is not linked as the $view view"
    }
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The top's SPEF ends at the engine pins. In the flat view every copy of the
# engine gets the engine's own SPEF under its instance path.
read_spef $input(top_spef)
if {$view eq "flat"} {
    foreach engine $engines {
        read_spef -path $engine $input(engine_spef)
    }
}
note "design read at [seconds] s"

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The SDC propagates its clocks once the tree is marked as built
set ::clock_tree_built 1
read_sdc $input(sdc)
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        error "clock [get_name $clock] is ideal after $input(sdc)"
    }
}

# The SDC counts each port budget from the register nearest the mean clock
# arrival over every register that the session sees, which differs between
# the views. Sign-off of the top sees the engines and SRAMs as blocks, so
# both views take the top's own register nearest the mean over the top's
# own registers, and port paths are timed alike in both.
set skip [concat $kit_srams fdc_engine]
set reference [dict create]
dict for {clock sinks} [::clock_arrival::latencies $skip] {
    set own [dict create]
    dict for {pin corners} $sinks {
        set name [get_full_name $pin]
        if {[lindex [split $name /] 0] in $engines} continue
        dict set own $pin [lindex [dict values $corners] 0]
    }
    if {![dict size $own]} continue
    set mean [expr {[tcl::mathop::+ {*}[dict values $own]] / [dict size $own]}]
    set nearest ""
    dict for {pin value} $own {
        if {$nearest eq "" || abs($value - $mean) < abs([dict get $own $nearest] - $mean)} {
            set nearest $pin
        }
    }
    dict set reference $clock [get_full_name $nearest]
    note "port reference $clock [get_full_name $nearest]"
}

set read_sdc_file [file rootname $out].read.sdc
write_sdc -no_timestamp -digits 6 $read_sdc_file
set file [open $read_sdc_file]
set lines [split [string map [list \\\n { }] [read $file]] \n]
close $file
set delay_form {^(set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{)([^\}]+)(\}\].*)$}
set moved {}
foreach line $lines {
    if {![regexp {^set_(input|output)_delay .*-reference_pin } $line]} continue
    if {![regexp $delay_form $line -> head delay_clock old tail]} {
        error "port delay not understood: $line"
    }
    if {![dict exists $reference $delay_clock]} {
        error "a port delay counts from $delay_clock, which reaches no register of fdc_top itself"
    }
    lappend moved "$head[dict get $reference $delay_clock]$tail"
}
if {![llength $moved]} {
    error "no port delay with a reference pin in $read_sdc_file"
}
foreach line $moved {
    eval $line
}

# OpenSTA keeps one reference per port and clock edge, so the constraints
# as timed must hold exactly the new lines
set timed_sdc_file [file rootname $out].timed.sdc
write_sdc -no_timestamp -digits 6 $timed_sdc_file
set file [open $timed_sdc_file]
set timed {}
foreach line [split [string map [list \\\n { }] [read $file]] \n] {
    if {[regexp {^set_(input|output)_delay .*-reference_pin } $line]} {
        lappend timed $line
    }
}
close $file
if {[lsort $timed] ne [lsort $moved]} {
    error "port delays as timed differ from those set, see $timed_sdc_file"
}
note "[llength $moved] port delays moved at [seconds] s"

# -----------------------------------------------------------------------------
# Engine pins
# -----------------------------------------------------------------------------

# Setup is taken at the slow corner and hold at the fast one. The model
# declares VDD and VSS as plain input pins, so supplies go by name.
set side  [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
sta::worst_slack_cmd $side
note "timing updated at [seconds] s"

set rows {}
set constrained 0
foreach engine $engines {
    foreach pin [get_pins -of_objects [get_cells $engine]] {
        set name [get_full_name $pin]
        if {[lindex [split $name /] end] in {clk VDD VSS}} continue
        set direction [get_property $pin direction]
        if {$direction ni {input output}} {
            error "$name is $direction, neither input nor output"
        }

        # OpenSTA frees the paths of one find_timing_paths at the next, so
        # each set is reduced to its slack first. One path per group is
        # found, and the worst group counts.
        set worst ""
        foreach end [find_timing_paths -path_delay $side -through $pin \
                        -group_path_count 1 -endpoint_path_count 1] {
            set slack [$end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            set value none
        } else {
            set value [format %.4f [expr {$worst * 1e9}]]
            incr constrained
        }
        lappend rows [join [list $name $direction $value] \t]
    }
}
if {!$constrained} {
    error "no $check path through any engine pin"
}
note "[llength $rows] pins, $constrained with a $check path, at [seconds] s"

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

# Written under a temporary name and renamed last, so that a session that
# stops leaves no table behind
set file [open $out.part w]
puts $file "#\tview\t$view"
puts $file "#\tcorner\t$corner"
puts $file "#\tcheck\t$check"
foreach {role path} $inputs {
    puts $file "#\tinput_$role\t$path"
}
dict for {clock pin} $reference {
    puts $file "#\treference_$clock\t$pin"
}
puts $file "#\tseconds\t[seconds]"
puts $file "pin\tdirection\tslack_ns"
foreach row $rows {
    puts $file $row
}
puts $file "#\trows\t[llength $rows]"
close $file
file rename -force $out.part $out
note "done at [seconds] s"
