# ============================================================================
# path_classes.tcl  Worst setup and hold paths by class
# ============================================================================

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

set layout  $::env(CHECK_LAYOUT)
set spef    $::env(CHECK_SPEF)
set mode    $::env(CHECK_MODE)
set corner  $::env(CHECK_CORNER)
set sides   $::env(CHECK_SIDES)
set count   [expr {[info exists ::env(CHECK_PATH_COUNT)] ? $::env(CHECK_PATH_COUNT) : 20}]
set out_dir $::env(FLOW_BUILD)

# A placed layout has no wires, and its nets are then estimated. At the
# clock-tree stage (CHECK_SPEF=tree) the nets are estimated too, but the
# clocks propagate through the built tree, the memories' taps among it.
set tree   [expr {$spef eq "tree"}]
set placed [expr {$spef eq "placement" || $tree}]

# A release with constraint files of its own names their folder.
set sdc_dir [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "constraints"}]
set sdc     $sdc_dir/mvr_$mode.sdc

foreach file [concat $layout [expr {$placed ? {} : $spef}] $sdc] {
    if {![file readable $file]} { error "cannot read $file" }
}

# ----------------------------------------------------------------------------
# Views and layout
# ----------------------------------------------------------------------------

# A library found under CHECK_LIBERTY_DIR at its own absolute path replaces
# the kit's. Sign-off keeps there the sequential views whose clock gates pass
# the clock with the scan enable held at 1, which shift mode needs.
set liberty_dir [expr {[info exists ::env(CHECK_LIBERTY_DIR)] ? $::env(CHECK_LIBERTY_DIR) : ""}]
set replaced 0
suppress_message STA 1111
suppress_message STA 1212
foreach lib [lmap lib $slow_libs { string map [list _SS_ _${corner}_] $lib }] {
    if {$liberty_dir ne "" && [file readable $liberty_dir$lib]} {
        set lib $liberty_dir$lib
        incr replaced
    }
    read_liberty $lib
}

if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lefs
    read_def $layout
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

if {$tree} {
    # The port budgets count from the tree's mean arrival, which needs the
    # nets' estimates before the constraints; they are made again afterwards
    # for the loads that the constraints set.
    # The clock nets are estimated on M5, as the tree stage estimates them
    # (tree_wire_layer of flow/backend_settings.tcl).
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    estimate_parasitics -placement
} elseif {$placed} {
    # Before the tree the clocks are ideal, as in the placement stage.
    read_sdc $sdc
    source $platform/setRC.tcl
    set_operating_conditions -analysis_type on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    estimate_parasitics -placement
} else {
    # The port budgets count from the tree's mean arrival, which needs the
    # parasitics before the constraints. The file is read again afterwards,
    # because the loads set by the constraints do not reach the nets' models
    # reduced before them.
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    read_spef $spef
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set lane_pattern     {^(g_lane\[[0-9]+\]\.u_lane|u_norm|u_belief)\.}
set crossing_pattern {(^u_cdc\.|_sync\.)}

proc instance_name {pin} {
    if {[$pin is_top_level_port]} { return "" }
    get_full_name [get_cells -of_objects $pin]
}

proc clock_name {clock} {
    expr {$clock in {NULL {}} ? "none" : [get_name $clock]}
}

proc on_macro {pin} {
    set name [instance_name $pin]
    if {$name eq ""} { return 0 }
    set instance [$::block findInst $name]
    expr {$instance ne "NULL" && [[$instance getMaster] isBlock]}
}

proc unit_of {pin} {
    set name [instance_name $pin]
    if {$name eq ""} { return port }
    regsub {\[[0-9]+\]$} [lindex [split $name .] 0] {} unit
    return $unit
}

proc classify {start end launch capture} {
    set start_name [get_full_name $start]
    set end_name   [get_full_name $end]
    set start_port [$start is_top_level_port]
    set end_port   [$end is_top_level_port]
    set end_pin    [expr {$end_port ? "" : [get_property $end lib_pin_name]}]

    if {($start_port && [regexp {^(scan_in|scan_en)} $start_name]) ||
        ($end_port && [string match scan_out* $end_name]) || $end_pin in {SI SE}} {
        return scan
    }
    if {$launch ne $capture ||
        [regexp $::crossing_pattern [instance_name $start]] || [regexp $::crossing_pattern [instance_name $end]]} {
        return crossing
    }
    if {[on_macro $start]} { return sram_read }
    if {[on_macro $end]}   { return sram_write }
    if {$start_port || $end_port} { return port }
    if {[regexp $::lane_pattern [instance_name $start]] && [regexp $::lane_pattern [instance_name $end]]} {
        return lane
    }
    return "other:[unit_of $start]>[unit_of $end]"
}

# ----------------------------------------------------------------------------
# Path figures
# ----------------------------------------------------------------------------

# The start time is the first point's arrival (a register's output after its
# clock edge, or the input delay at a port). Wire delay is the sum of the
# data path's net arcs, each ending at a cell input or an output port.
proc path_figures {path_end side} {
    set points [get_property $path_end points]
    set start [get_property [lindex $points 0] arrival]
    set wire 0.0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        set into [expr {[$pin is_top_level_port] ? "output" : "input"}]
        if {$previous ne "" && [get_property $pin direction] eq $into} {
            set wire [expr {$wire + $time - $previous}]
        }
        set previous $time
    }
    set slack [get_property $path_end slack]
    set required [expr {$side eq "setup" ? $previous + $slack : $previous - $slack}]
    list $start $previous $required $wire
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $out_dir/${mode}_${corner}.rpt w]
puts $report "mode $mode, corner $corner, layout $layout, parasitics $spef"
puts $report "libraries: $replaced of [llength $slow_libs] from [expr {$liberty_dir eq "" ? "the kit only" : "$liberty_dir over the kit"}]"
set summary {}

foreach side $sides {
    set delay [dict get {setup max hold min} $side]
    set path_ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $path_ends] == 0} { error "no $side paths in mode $mode at $corner" }

    puts $report ""
    puts $report "== $count worst $side paths, one per endpoint (ps)"
    puts $report [format "%3s %8s %-22s %-12s %7s %7s %7s %7s  %-8s %-8s %s" \
        rank slack class check start arrive require wire from_clk to_clk "start -> end"]

    # The paths come sorted, so the first of a class is its worst.
    array unset worst
    array unset worst_end
    array unset endpoints
    array unset in_top
    array unset worst_pin
    array unset wire_held
    array unset without_wire
    set held_rows {}
    set rank 0
    foreach path_end $path_ends {
        incr rank
        set start   [get_property $path_end startpoint]
        set end     [$path_end pin]
        set launch  [clock_name [get_property $path_end startpoint_clock]]
        set capture [clock_name [$path_end target_clk]]
        set slack   [get_property $path_end slack]
        set class   [classify $start $end $launch $capture]
        incr endpoints($class)
        if {![info exists worst($class)]} {
            set worst($class) $slack
            set worst_end($class) $path_end
            set in_top($class) 0
            set wire_held($class) 0
            set without_wire($class) ""
        }

        # A hold check that its data wires alone meet
        if {$side eq "hold"} {
            set bare_slack [expr {$slack - [lindex [path_figures $path_end $side] 3]}]
            if {$bare_slack < 0} {
                incr wire_held($class)
                lappend held_rows [format "%8.2f %8.2f %-22s %s -> %s" $slack $bare_slack $class \
                    [get_full_name $start] [get_full_name $end]]
            }
            if {$without_wire($class) eq "" || $bare_slack < $without_wire($class)} {
                set without_wire($class) $bare_slack
            }
        }
        if {$rank > $count} continue
        incr in_top($class)
        lassign [path_figures $path_end $side] started arrival required wire
        puts $report [format "%3d %8.2f %-22s %-12s %7.1f %7.1f %7.1f %7.1f  %-8s %-8s %s -> %s" \
            $rank $slack $class [$path_end check_role] $started $arrival $required $wire \
            $launch $capture [get_full_name $start] [get_full_name $end]]
    }

    # Named endpoints of the decision unit and the status word, which the
    # release 1.1 ECO adds to or loads: the decision sums (from the D(k)
    # registers), the output word (the argmin of T(k)), the data-cost choice,
    # the override count and the held status word. The framing-error count
    # is the register that release 1.2 changes. A group without endpoints in
    # this layout reads none.
    set named {
        decision_sum     {^u_decide\.g_candidate\[[0-9]+\]\.sum_value}
        output_word      {^u_decide\.g_word\[[0-9]+\]\.half}
        data_cost_choice {^u_decide\.cost_choice_[34]}
        override_count   {^u_decide\.override_count}
        status_word      {^u_cdc\.status_(held|copy)}
        error_count      {^u_stream_in\.errors\[}
    }
    array unset named_worst
    array unset named_count
    array unset named_path
    foreach {group pattern} $named {
        set named_count($group) 0
    }
    foreach path_end $path_ends {
        set end [$path_end pin]
        if {[$end is_top_level_port]} continue
        set name [instance_name $end]
        foreach {group pattern} $named {
            if {![regexp $pattern $name]} continue
            if {$named_count($group) == 0} {
                set named_worst($group) [get_property $path_end slack]
                set named_path($group) "[get_full_name [get_property $path_end startpoint]] -> [get_full_name $end]"
            }
            incr named_count($group)
        }
    }
    puts $report ""
    puts $report "Named endpoints (worst $side slack in ps, endpoints, worst path)"
    foreach {group pattern} $named {
        if {$named_count($group) == 0} {
            puts $report [format "%-18s %9s %6d" $group none 0]
            lappend summary [list $mode $corner $side named:$group 0 0 none - -]
        } else {
            puts $report [format "%-18s %9.2f %6d  %s" $group $named_worst($group) $named_count($group) $named_path($group)]
            lappend summary [list $mode $corner $side named:$group 0 $named_count($group) [format %.2f $named_worst($group)] - -]
        }
    }

    # Every class over every endpoint, with the numbers of its worst path
    set mode_worst [get_property [lindex $path_ends 0] slack]
    puts $report ""
    puts $report [format "worst %s slack %.3f ps over %d endpoints" $side $mode_worst [llength $path_ends]]
    if {$side eq "hold"} {
        puts $report "wire_held counts the endpoints whose slack is less than their data wires' delay, and"
        puts $report "no_wire_ps is the class's least slack with those wires taken out."
    }
    puts $report [format "%-22s %6s %9s %9s %7s %9s %10s  %s" class in_top endpoints worst_ps wire_ps wire_held no_wire_ps "worst path"]
    set classes [lsort -command {apply {{a b} { expr {$::worst($a) < $::worst($b) ? -1 : 1} }}} [array names worst]]
    foreach class $classes {
        set path_end $worst_end($class)
        lassign [path_figures $path_end $side] - - - wire
        set worst_pin($class) [$path_end pin]
        set held [expr {$side eq "hold" ? $wire_held($class) : "-"}]
        set bare [expr {$side eq "hold" ? [format %.2f $without_wire($class)] : "-"}]
        puts $report [format "%-22s %6d %9d %9.2f %7.1f %9s %10s  %s -> %s" $class $in_top($class) $endpoints($class) \
            $worst($class) $wire $held $bare [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]]]
        lappend summary [list $mode $corner $side $class $in_top($class) $endpoints($class) [format %.2f $worst($class)] $held $bare]
    }
    lappend summary [list $mode $corner $side all [expr {min($count, [llength $path_ends])}] [llength $path_ends] [format %.3f $mode_worst] - -]

    if {[llength $held_rows]} {
        puts $report ""
        puts $report "Endpoints met only by their data wires (slack, slack without wires, class, path)"
        puts $report [join $held_rows \n]
    }

    # The worst path of each class in full. Every path here is the worst to
    # its endpoint, so the endpoint alone finds it again. A new search frees
    # the path ends of the last one, so only their pins are kept.
    foreach class $classes {
        puts $report ""
        puts $report "-- worst $side path of class $class"
        with_output_to_variable text [list report_checks -path_delay $delay -format full_clock_expanded \
            -fields {slew cap fanout} -digits 2 -to $worst_pin($class)]
        puts $report [join [lsearch -all -inline -not -regexp [split $text \n] {^\[WARNING}] \n]
    }
}
close $report

set table [open $out_dir/${mode}_${corner}.summary w]
foreach row $summary {
    puts $table [join $row \t]
}
close $table

# ----------------------------------------------------------------------------
# Agreement with sign-off
# ----------------------------------------------------------------------------

# Sign-off gives its worst slacks in ns. They must equal this session's to
# within 0.05 ps, or the classes above describe another analysis.
set signoff_report [expr {[info exists ::env(CHECK_SIGNOFF_REPORT)] ? $::env(CHECK_SIGNOFF_REPORT) : ""}]
set differ 0
if {$signoff_report eq ""} {
    puts "path_classes: $mode $corner not compared with sign-off"
} else {
    package require json
    set channel [open $signoff_report]
    set figures [dict get [json::json2dict [read $channel]] figures]
    close $channel
    foreach row $summary {
        lassign $row - - side class - - slack
        if {$class ne "all"} continue
        set key ${side}_slack_${mode}_${corner}_ns
        if {![dict exists $figures $key]} { error "$signoff_report has no figure $key" }
        set theirs [expr {1000.0 * [dict get $figures $key]}]
        set verdict [expr {abs($theirs - $slack) <= 0.05 ? "equal" : "DIFFERENT"}]
        if {$verdict ne "equal"} { incr differ }
        puts [format "path_classes: %-5s %-2s %-5s worst %8.3f ps, sign-off %8.3f ps: %s" \
            $mode $corner $side $slack $theirs $verdict]
    }
}
puts "path_classes: $mode $corner written to $out_dir/${mode}_${corner}.rpt"
if {$differ > 0} {
    exit 1
}
