# ============================================================================
# handoff_views.tcl  Liberty view and parasitics of mvr at one corner
# ============================================================================

# Each corner is written in a session of its own, with only its libraries
# loaded. With both corners in one session the fast view takes the slow
# clock-to-output times and hides hold misses at the top.
source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count $::env(FLOW_THREADS)

set corner   $::env(HANDOFF_CORNER)
set view_dir $build_dir/handoff
file mkdir $view_dir

switch $corner {
    ss      { set libs $slow_libs }
    ff      { set libs $fast_libs }
    default { error "handoff: no corner named $corner" }
}
foreach lib $libs {
    read_liberty $lib
}
read_db $build_dir/final/mvr.odb

# ----------------------------------------------------------------------------
# Constraints for the model
# ----------------------------------------------------------------------------

# The model is written from the constraints without set_driving_cell: a
# model writer may count the clock port's driving cell into every arc, and
# a top would then read hold from the block some 25 ps too well (this
# one's models of releases 1.0 and 3.1 came out the same with the drive,
# run 77). The tables below set each pin's transition, which a drive would
# override, so a release's own file that sources the shared one has the
# shared file's lines taken in its place, and its drive goes too.
proc sdc_lines {file} {
    set source [open $file]
    set lines {}
    foreach line [split [read $source] "\n"] {
        if {[regexp {^\s*source\s+(\S+\.sdc)\s*$} $line -> inner]} {
            lappend lines {*}[sdc_lines $inner]
        } else {
            lappend lines $line
        }
    }
    close $source
    return $lines
}
set lines [sdc_lines $sdc_file]
set model_sdc $view_dir/mvr_model_$corner.sdc
set copy [open $model_sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $copy

set ::clock_tree_built 1
read_sdc $model_sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics and model
# ----------------------------------------------------------------------------

# The parasitics are those of handoff_parasitics.tcl, the same as sign-off's.
read_spef $view_dir/mvr_$corner.spef

# Settings of the timer for the model, which the make rule names
source $::env(FLOW_MODEL_HOOK)

write_timing_model -library_name mvr_$corner -cell_name mvr $view_dir/mvr_$corner.lib

set model_file $view_dir/mvr_$corner.lib
set source [open $model_file]
set text [read $source]
close $source

# ----------------------------------------------------------------------------
# Setup tables of the pins bounded without the clock's latency
# ----------------------------------------------------------------------------

# An asynchronous input is bounded by set_max_delay -ignore_clock_latency:
# its paths to the registers count from the pin's ideal edge to each
# register's data pin, without the capture clock's latency. A setup arc is
# taken relative to the block's clock pin, so the written arc is the data
# delay and setup less the latency to the register, and a top with the
# same bound reads that latency as slack the block does not have. A
# release that sets model_latency_free_bounds gets those pins' setup
# tables from the bound itself: at each point of a table, with the pin's
# and the clock port's transitions of that point, the latest data arrival
# plus setup over the pin's paths to the registers, the bound less their
# slack. Paths to output ports are the model's arcs through the block and
# stay as written.

# Pins with a bound of the form set_max_delay -ignore_clock_latency
# -from [get_ports NAME] and no -through or -to
proc latency_free_pins {lines} {
    set pins {}
    foreach line $lines {
        if {![regexp {^\s*set_max_delay\s} $line] || ![regexp -- {-ignore_clock_latency} $line]} continue
        if {[regexp -- {-(to|through|rise_to|fall_to|rise_through|fall_through)\s} $line]} continue
        if {[regexp -- {-from\s+\[get_ports\s+\{?([^\]\}\s]+)\}?\]} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

# Latest data arrival plus setup, in ps, over the paths from the pin on one
# edge to the registers, read from the timer's paths: each path's arrival
# less its required time, plus the bound
proc bound_arc {pin edge} {
    with_output_to_variable report {
        report_checks -${edge}_from [get_ports $pin] -path_delay max -format full \
            -group_path_count 20 -endpoint_path_count 1 -digits 3
    }
    set starts [lmap span [regexp -all -inline -indices {Startpoint: } $report] { lindex $span 0 }]
    if {![llength $starts]} {
        error "handoff: no path from $pin on its $edge edge"
    }
    lappend starts [string length $report]
    set arcs {}
    foreach begin [lrange $starts 0 end-1] end [lrange $starts 1 end] {
        set text [string range $report $begin [expr {$end - 1}]]
        if {![regexp -line {^Endpoint: (\S+)\s*(.*)$} $text -> endpoint rest]} {
            error "handoff: no endpoint in a path from $pin"
        }
        if {[string match "*output port*" $rest]} continue
        if {![regexp -line {^\s*([-0-9.]+)\s+[-0-9.]+\s+max_delay\s*$} $text -> bound]
            || ![regexp -line {^\s*([-0-9.]+)\s+data required time\s*$} $text -> required]
            || ![regexp -line {^\s*([-0-9.]+)\s+data arrival time\s*$} $text -> arrival]} {
            error "handoff: the path from $pin to $endpoint has no bound, required or arrival time"
        }
        lappend arcs [expr {$arrival - $required + $bound}]
    }
    if {![llength $arcs]} {
        error "handoff: no path from $pin on its $edge edge reaches a register"
    }
    tcl::mathfunc::max {*}$arcs
}

# The values of a table, rows over index_1 and columns over index_2
proc table_values {rows indent} {
    set lines [lmap row $rows { string cat "\"" [join [lmap value $row { format %.2f $value }] ,] "\"" }]
    return "values([join $lines ",\\\n$indent"]);"
}

proc bound_tables {text pin} {
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "handoff: the model has no pin $pin"
    }
    # The pin's group ends at its matching brace.
    set depth 0
    set open [string first "\{" $text $start]
    for {set at $open} {$at < [string length $text]} {incr at} {
        set char [string index $text $at]
        if {$char eq "\{"} { incr depth }
        if {$char eq "\}"} { incr depth -1; if {$depth == 0} break }
    }
    set group [string range $text $start $at]
    set timings [regexp -all -inline {timing\(\) \{[^{}]*(?:\{[^{}]*\}[^{}]*)*\}} $group]
    if {[llength $timings] != 1 || ![regexp {timing_type : setup_rising;} [lindex $timings 0]]} {
        error "handoff: $pin has [llength $timings] timing groups, where one setup arc was expected"
    }
    set timing [lindex $timings 0]
    if {![regexp {related_pin : "([^"]+)";} $timing -> clock]} {
        error "handoff: the setup arc of $pin has no related pin"
    }
    if {![regexp {rise_constraint\((\w+)\)} $timing -> template]} {
        error "handoff: the setup arc of $pin has no rise table"
    }
    set pattern [string cat {lu_table_template\(} $template {\) \{([^\}]*)\}}]
    if {![regexp $pattern $text -> body]
        || ![regexp {variable_1 : related_pin_transition;} $body]
        || ![regexp {variable_2 : constrained_pin_transition;} $body]
        || ![regexp {index_1\("([^"]+)"\)} $body -> clock_slews]
        || ![regexp {index_2\("([^"]+)"\)} $body -> pin_slews]} {
        error "handoff: template $template of $pin is not indexed by the clock's and the pin's transitions"
    }
    set rows {rise {} fall {}}
    foreach clock_slew [split $clock_slews ,] {
        set_input_transition $clock_slew [get_ports $clock]
        set rise {}
        set fall {}
        foreach pin_slew [split $pin_slews ,] {
            set_input_transition $pin_slew [get_ports $pin]
            lappend rise [bound_arc $pin rise]
            lappend fall [bound_arc $pin fall]
        }
        dict lappend rows rise $rise
        dict lappend rows fall $fall
    }
    set new $timing
    foreach edge {rise fall} {
        set table [string cat $edge {_constraint\(} $template {\) \{\s*values\([^;]*\);}]
        if {![regexp -indices $table $new span]} {
            error "handoff: the setup arc of $pin has no $edge table"
        }
        set values [table_values [dict get $rows $edge] " "]
        set new [string replace $new [lindex $span 0] [lindex $span 1] \
            "${edge}_constraint($template) \{\n $values"]
    }
    puts "handoff: $pin setup to $clock from its bound, at the first point rise\
        [format %.2f [lindex [dict get $rows rise] 0 0]] ps, fall [format %.2f [lindex [dict get $rows fall] 0 0]] ps"
    set group [string map [list $timing $new] $group]
    string replace $text $start $at $group
}

if {[info exists model_latency_free_bounds] && $model_latency_free_bounds} {
    set pins [latency_free_pins $lines]
    if {![llength $pins]} {
        error "handoff: model_latency_free_bounds is set, but no pin has such a bound"
    }
    if {![regexp {time_unit : "1ps";} $text]} {
        error "handoff: the model's time unit is not 1ps"
    }
    foreach pin $pins {
        set text [bound_tables $text $pin]
    }
}

# The router's first line, which names it and its build, gives way to one
# that names the make target.
regsub {\A/\* generated-by:[^\n]*\n} $text {} text
set model [open $model_file w]
puts -nonewline $model "/* Generated by make handoff from the final layout of mvr. Do not edit. */\n$text"
close $model

file delete $model_sdc
