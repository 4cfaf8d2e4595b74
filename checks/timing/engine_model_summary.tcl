# =============================================================================
# engine_model_summary.tcl    Engine model slack against flat slack
# =============================================================================

set out_dir [lindex $argv 0]
set number  {^-?[0-9]+\.[0-9]+$}

# -----------------------------------------------------------------------------
# Session tables
# -----------------------------------------------------------------------------

# Every line of a table must be understood, and a table without its closing
# row count is taken as cut short
proc read_table {session} {
    set path $::out_dir/$session.tsv
    if {![file readable $path]} {
        error "$path is missing"
    }
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file

    set table [dict create meta {} slack {} direction {}]
    set header 0
    set closed 0
    set count 0
    foreach line $lines {
        set fields [split $line \t]
        if {$closed} {
            error "$path: line after the row count: $line"
        }
        if {[lindex $fields 0] eq "#"} {
            if {[llength $fields] != 3} {
                error "$path: line not understood: $line"
            }
            lassign $fields - key value
            if {$key eq "rows"} {
                if {$value ne $count} {
                    error "$path: $count rows where the table counts $value"
                }
                set closed 1
            } elseif {$key in {view corner check seconds} || [regexp {^(input|reference)_\w+$} $key]} {
                dict set table meta $key $value
            } else {
                error "$path: line not understood: $line"
            }
            continue
        }
        if {$line eq "pin\tdirection\tslack_ns" && !$header} {
            set header 1
            continue
        }
        if {!$header || [llength $fields] != 3} {
            error "$path: line not understood: $line"
        }
        lassign $fields pin direction slack
        if {$direction ni {input output} || !($slack eq "none" || [regexp $::number $slack])} {
            error "$path: line not understood: $line"
        }
        if {[dict exists $table slack $pin]} {
            error "$path: $pin appears twice"
        }
        dict set table slack $pin $slack
        dict set table direction $pin $direction
        incr count
    }
    if {!$closed} {
        error "$path: no row count, the table is cut short"
    }
    lassign [split $session _] view corner
    foreach {key value} [list view $view corner $corner] {
        if {![dict exists $table meta $key] || [dict get $table meta $key] ne $value} {
            error "$path: not a $view table at the $corner corner"
        }
    }
    return $table
}

# A session log holds only the session's own notes
proc check_log {session} {
    set path $::out_dir/$session.log
    if {![file readable $path]} {
        error "$path is missing"
    }
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {$line ne "" && ![string match "engine_model: *" $line]} {
            error "$path: line not expected: $line"
        }
    }
    close $file
}

set checks {setup slow hold fast}
set tables [dict create]
foreach {check corner} $checks {
    foreach view {flat model} {
        set session ${view}_$corner
        check_log $session
        set table [read_table $session]
        if {[dict get $table meta check] ne $check} {
            error "$session.tsv holds [dict get $table meta check], not $check"
        }
        dict set tables $session $table
    }
}

# Both views and both corners must list the same pins in the same direction
set pins [lsort -dictionary [dict keys [dict get $tables flat_slow direction]]]
foreach session [dict keys $tables] {
    set directions [dict get $tables $session direction]
    if {[lsort -dictionary [dict keys $directions]] ne $pins} {
        error "$session.tsv lists other engine pins than flat_slow.tsv"
    }
    foreach pin $pins {
        if {[dict get $directions $pin] ne [dict get $tables flat_slow direction $pin]} {
            error "$pin changes direction in $session.tsv"
        }
    }
}

# -----------------------------------------------------------------------------
# Differences
# -----------------------------------------------------------------------------

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set middle [expr {$count / 2}]
    if {$count % 2} {
        return [lindex $sorted $middle]
    }
    return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

set detail {}
set counts [dict create]
set differences [dict create]
set worst_pins [dict create]
set untimed [dict create]
set one_sided {}
foreach pin $pins {
    set direction [dict get $tables flat_slow direction $pin]
    set line [list $pin $direction]
    foreach {check corner} $checks {
        set flat  [dict get $tables flat_$corner slack $pin]
        set model [dict get $tables model_$corner slack $pin]
        set difference none
        if {$flat ne "none" && $model ne "none"} {
            set difference [format %.4f [expr {$model - $flat}]]
            dict lappend differences $check,$direction $difference
            dict lappend worst_pins $check,$direction [list $difference $pin $flat $model]
        } elseif {$flat eq "none" && $model eq "none"} {
            dict incr untimed $check,$direction
        } else {
            lappend one_sided "$check $pin flat $flat model $model"
        }
        dict incr counts $check,$direction
        lappend line $flat $model $difference
    }
    lappend detail [join $line \t]
}

set text {}
lappend text "Engine Liberty model against flat timing of fdc_top, func mode"
lappend text ""
foreach {session role label} {
    flat_slow  input_top_netlist    "top netlist"
    flat_slow  input_engine_netlist "engine netlist"
    flat_slow  input_sdc            "constraints"
    flat_slow  input_top_spef       "top SPEF"
    flat_fast  input_top_spef       ""
    flat_slow  input_engine_spef    "engine SPEF"
    flat_fast  input_engine_spef    ""
    model_slow input_engine_lib     "engine model"
    model_fast input_engine_lib     ""
} {
    lappend text [format "  %-15s %s" $label [dict get $tables $session meta $role]]
}
lappend text ""
lappend text "Setup is taken at the slow corner and hold at the fast corner. The difference"
lappend text "is model slack minus flat slack in ns, positive where the model is optimistic."
lappend text ""

set header [format "%-6s %-9s %5s %6s %8s %8s %8s  %s" check direction pins timed min median max "most optimistic pin (flat, model)"]
lappend text $header [string repeat - [string length $header]]
foreach {check corner} $checks {
    foreach direction {input output} {
        set key $check,$direction
        if {![dict exists $differences $key]} {
            error "no $direction pin is timed in both views for $check"
        }
        set values [dict get $differences $key]
        lassign [lindex [lsort -real -decreasing -index 0 [dict get $worst_pins $key]] 0] top pin flat model
        lappend text [format "%-6s %-9s %5d %6d %8.3f %8.3f %8.3f  %s (%.3f, %.3f)" \
            $check $direction [dict get $counts $key] [llength $values] \
            [tcl::mathfunc::min {*}$values] [median $values] [tcl::mathfunc::max {*}$values] \
            $pin $flat $model]
    }
}
lappend text ""

foreach {check corner} $checks {
    set none {}
    foreach direction {input output} {
        set count 0
        if {[dict exists $untimed $check,$direction]} {
            set count [dict get $untimed $check,$direction]
        }
        lappend none "$count ${direction}s"
    }
    lappend text "Pins without a $check path in either view: [join $none {, }]"
}
lappend text "Pins with a path in one view only: [llength $one_sided]"
foreach line $one_sided {
    lappend text "  $line"
}
lappend text ""

foreach corner {slow fast} {
    set flat  [dict get $tables flat_$corner meta]
    set model [dict get $tables model_$corner meta]
    if {[dict filter $flat key reference_*] ne [dict filter $model key reference_*]} {
        lappend text "Port budget references differ between the views at the $corner corner."
    }
}
lappend text "Port budget references and session times"
foreach session [lsort [dict keys $tables]] {
    set meta [dict get $tables $session meta]
    set references {}
    foreach key [lsort [dict keys $meta reference_*]] {
        lappend references "[string range $key 10 end] [dict get $meta $key]"
    }
    lappend text [format "  %-11s %6s s  %s" $session [dict get $meta seconds] [join $references {, }]]
}

# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

set file [open $out_dir/detail.tsv w]
puts $file [join {pin direction setup_flat_ns setup_model_ns setup_difference_ns hold_flat_ns hold_model_ns hold_difference_ns} \t]
foreach line $detail {
    puts $file $line
}
close $file

set file [open $out_dir/summary.txt w]
puts $file [join $text \n]
close $file
puts [join $text \n]
