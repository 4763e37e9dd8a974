# ============================================================================
# port_reference.tcl  Port slack with the neighbours clocked at the reference
# ============================================================================

# Sign-off times the port budgets from the layout's own mean clock arrival
# (the -reference_pin of signoff's at_mean_arrival). A top that meets the
# budgets clocks the neighbours of the core clock's ports at the reference
# arrival of the integration notes instead: release 1.2's mean, 266.8 ps at
# SS and 179.0 ps at FF. This check reads a routed layout with its sign-off
# parasitics in one mode and one corner, times every port of the core clock
# against a virtual clock whose edge comes at the reference, and fails on a
# negative setup or hold slack (review finding S3). The APB clock's ports
# keep the layout's own mean, since no reference is given for that clock,
# and the reset ports count from their own edge as in the constraints.

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

set layout    $::env(CHECK_LAYOUT)
set spef      $::env(CHECK_SPEF)
set mode      $::env(CHECK_MODE)
set corner    $::env(CHECK_CORNER)
set reference $::env(CHECK_REFERENCE_PS)
set out_file  $::env(CHECK_REPORT)
set sdc_dir   [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "constraints"}]
set sdc       $sdc_dir/mvr_$mode.sdc

foreach file [list $layout $spef $sdc] {
    if {![file readable $file]} { error "port_reference: cannot read $file" }
}
if {![string is double -strict $reference]} {
    error "port_reference: reference arrival '$reference' is not a number"
}

# ----------------------------------------------------------------------------
# Views and layout, as checks/path_classes.tcl reads them
# ----------------------------------------------------------------------------

set liberty_dir [expr {[info exists ::env(CHECK_LIBERTY_DIR)] ? $::env(CHECK_LIBERTY_DIR) : ""}]
suppress_message STA 1111
suppress_message STA 1212
foreach lib [lmap lib $slow_libs { string map [list _SS_ _${corner}_] $lib }] {
    if {$liberty_dir ne "" && [file readable $liberty_dir$lib]} {
        set lib $liberty_dir$lib
    }
    read_liberty $lib
}
read_lefs
read_def $layout

# ----------------------------------------------------------------------------
# Constraints with the core clock's budgets at the reference
# ----------------------------------------------------------------------------

# The mode's file asks at_mean_arrival for the clock that each budget counts
# from. Once the file has sourced signoff's helper, that procedure is
# wrapped: for clk it answers with a virtual clock of the same period and
# edges whose source latency is the reference, with the file's own
# uncertainties; for apb_clk it answers as the helper does.
rename source source_unwrapped
proc source {args} {
    set result [uplevel 1 [list source_unwrapped {*}$args]]
    if {[string match */sdc.tcl [lindex $args end]] && [info commands at_mean_arrival_layout] eq ""} {
        rename at_mean_arrival at_mean_arrival_layout
        proc at_mean_arrival {clock} {
            if {$clock ne "clk"} { return [at_mean_arrival_layout $clock] }
            if {[llength [get_clocks -quiet clk_top]] == 0} {
                # The helper's register at the layout's mean sets the
                # spread of the neighbours' edge (below).
                set layout_args [at_mean_arrival_layout $clock]
                set at [lsearch -exact $layout_args -reference_pin]
                if {$at < 0} { error "port_reference: the helper gave no reference register for clk" }
                set ::layout_reference_pin [lindex $layout_args $at+1]
                set real [lindex [get_clocks clk] 0]
                create_clock -name clk_top -period [sta::time_sta_ui [$real period]] \
                    -waveform [lmap edge [$real waveform] { sta::time_sta_ui $edge }]
                set_clock_latency -source $::reference [get_clocks clk_top]
                set_clock_uncertainty -setup $::uncertainty_setup [get_clocks clk_top]
                set_clock_uncertainty -hold  $::uncertainty_hold  [get_clocks clk_top]
            }
            incr ::reference_budgets
            return [list -clock clk_top]
        }
    }
    return $result
}

# The uncertainties of the mode's file (27 ps setup, 8 ps hold on every
# clock), which the virtual clock takes too.
set uncertainty_setup 27
set uncertainty_hold  8
set reference_budgets 0

read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
rename source {}
rename source_unwrapped source
set_propagated_clock [get_clocks {clk apb_clk}]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef

if {$reference_budgets == 0} {
    error "port_reference: $sdc asked at_mean_arrival for no budget of clk"
}

# Sign-off launches a port's hold from the early arrival at the helper's
# register and its setup from the late one. The neighbours' edge keeps that
# register's spread about the reference: early = reference - (middle -
# early), late = reference + (late - middle).
set reference_pin [get_full_name $layout_reference_pin]
set reference_early [get_property $layout_reference_pin arrival_min_rise]
set reference_late  [get_property $layout_reference_pin arrival_max_rise]
if {![string is double -strict $reference_early] || ![string is double -strict $reference_late]} {
    error "port_reference: no rising edge of clk at $reference_pin ('$reference_early', '$reference_late')"
}
set middle [expr {($reference_early + $reference_late) / 2.0}]
set top_early [expr {$reference - ($middle - $reference_early)}]
set top_late  [expr {$reference + ($reference_late - $middle)}]
set_clock_latency -source -early $top_early [get_clocks clk_top]
set_clock_latency -source -late  $top_late  [get_clocks clk_top]

# ----------------------------------------------------------------------------
# Every port
# ----------------------------------------------------------------------------

proc worst_path {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {[llength $paths] == 0} { return "" }
    set path [lindex $paths 0]
    list [get_property $path slack] \
         [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
         [get_name [get_property $path endpoint_clock]]
}

set report [open $out_file w]
puts $report "mode $mode, corner $corner, layout $layout, parasitics $spef"
puts $report [format "core clock's port budgets from clk_top at %s ps: early %.2f, late %.2f, the spread of %s (%.2f to %.2f ps); %d budgets asked for it" \
    $reference $top_early $top_late $reference_pin $reference_early $reference_late $reference_budgets]
puts $report [format "%-22s %-6s %10s %10s  %s" port side setup_ps hold_ps "worst hold path"]

set worst_setup Inf
set worst_hold  Inf
set worst_setup_port ""
set worst_hold_port  ""
set timed 0
set ports [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]]
foreach name $ports {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
        if {$name in {clk apb_clk}} continue
        set side in
        set setup [worst_path max -from $port]
        set hold  [worst_path min -from $port]
    } else {
        set side out
        set setup [worst_path max -to $port]
        set hold  [worst_path min -to $port]
    }
    set setup_ps [expr {$setup eq "" ? "-" : [format %.2f [lindex $setup 0]]}]
    set hold_ps  [expr {$hold  eq "" ? "-" : [format %.2f [lindex $hold 0]]}]
    set via      [expr {$hold  eq "" ? "" : "[lindex $hold 1] -> [lindex $hold 2] ([lindex $hold 3])"}]
    puts $report [format "%-22s %-6s %10s %10s  %s" $name $side $setup_ps $hold_ps $via]
    if {$setup ne ""} {
        incr timed
        if {[lindex $setup 0] < $worst_setup} { set worst_setup [lindex $setup 0]; set worst_setup_port $name }
    }
    if {$hold ne ""} {
        if {[lindex $hold 0] < $worst_hold} { set worst_hold [lindex $hold 0]; set worst_hold_port $name }
    }
}

if {$timed == 0} {
    close $report
    error "port_reference: no port path was timed"
}
set verdict [expr {$worst_setup >= 0 && $worst_hold >= 0 ? "PASS" : "FAIL"}]
set line [format "port_reference: %s %s %s worst setup %.2f ps at %s, worst hold %.2f ps at %s, %d ports timed, reference %s ps" \
    $verdict $mode $corner $worst_setup $worst_setup_port $worst_hold $worst_hold_port $timed $reference]
puts $report $line
close $report
puts $line
if {$verdict ne "PASS"} {
    exit 1
}
