# ============================================================================
# clock_tree.tcl  Insertion delay, skew and slew of the clock trees
# ============================================================================

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

set layout  $::env(CHECK_LAYOUT)
set corners [expr {[info exists ::env(CHECK_CORNERS)] ? $::env(CHECK_CORNERS) : {SS FF}}]
set spefs   [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : {}}]

# One file for every corner, or CORNER=FILE for each
if {[llength $spefs] == 1 && ![string match *=* $spefs]} {
    set spefs [lmap corner $corners { string cat $corner = $spefs }]
}
foreach pair $spefs {
    lassign [split $pair =] corner file
    set spef_file($corner) $file
}
foreach corner $corners {
    if {![info exists spef_file($corner)] || $spef_file($corner) eq ""} {
        error "no parasitics given for corner $corner (CHECK_SPEF: $spefs)"
    }
    if {![file readable $spef_file($corner)]} {
        error "cannot read the parasitics of corner $corner: $spef_file($corner)"
    }
}

# ----------------------------------------------------------------------------
# Views and layout
# ----------------------------------------------------------------------------

# The FF and TT views share the SS views' names but for the corner, and the
# memories have one typical view for every corner.
suppress_message STA 1111
suppress_message STA 1212
set read_libs {}
foreach corner $corners {
    set corner_libs($corner) [lmap lib $slow_libs { string map [list _SS_ _${corner}_] $lib }]
    foreach lib $corner_libs($corner) {
        if {$lib ni $read_libs} {
            read_liberty $lib
            lappend read_libs $lib
        }
    }
}

if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lefs
    read_def $layout
}

# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------

# The constraints' clock-path slew limits are recorded as they are read, so
# that a limit set through variables or loops is seen as the timer sees it.
rename set_max_transition set_max_transition_as_read
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value [lsearch -inline -regexp $args {^[0-9.]+$}]
        foreach object [lindex $args end] {
            lappend ::clock_slew_limits($::reading_mode) [list [get_name $object] $value]
        }
    }
    uplevel 1 [list set_max_transition_as_read {*}$args]
}

set sdc_dir [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "constraints"}]
set modes   {func shift}
foreach mode $modes {
    set reading_mode $mode
    set clock_slew_limits($mode) {}
    set_mode $mode
    read_sdc -mode $mode $sdc_dir/mvr_$mode.sdc
    set_propagated_clock [all_clocks]
}

# The timer passes no rising edge through a clock gate whose test enable is
# held at 1, so shift mode is timed here with scan_en free. The rising arc of
# the gate has no condition, and the tree's cells and wires stay the same.
set_mode shift
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Every net of the SPEF must be a net of the layout, and every signal net of
# the layout with a driver and a load must have parasitics. A file from
# another layout, or one cut short, then fails here instead of leaving nets
# with wire-free delays.
set block [ord::get_db_block]
set layout_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    dict set layout_nets [string map {\\ {}} [$net getName]] [expr {$terms >= 2}]
}

set spef_names_script {
    /^\*[A-Z_]+/ { map = ($1 == "*NAME_MAP") }
    map && /^\*[0-9]+ / { name[$1] = $2; next }
    /^\*DESIGN / { print "design", $2 }
    /^\*D_NET / { net = $2; if (net in name) net = name[net]; print "net", net }
}

set spef_faults 0
foreach corner $corners {
    set file $spef_file($corner)
    set design ""
    set spef_nets [dict create]
    foreach line [split [exec awk $spef_names_script $file] \n] {
        if {![regexp {^(\S+) (.*)$} $line -> kind name]} continue
        if {$kind eq "design"} {
            set design [string trim $name \"]
        } elseif {$kind eq "net"} {
            dict set spef_nets [string map {\\ {}} $name] 1
        }
    }
    set foreign {}
    dict for {name -} $spef_nets {
        if {![dict exists $layout_nets $name]} { lappend foreign $name }
    }
    set bare {}
    dict for {name loaded} $layout_nets {
        if {$loaded && ![dict exists $spef_nets $name]} { lappend bare $name }
    }
    set faults {}
    if {$design ne [$block getName]} { lappend faults "design \"$design\" is not [$block getName]" }
    if {[llength $foreign]} { lappend faults "[llength $foreign] nets not in the layout ([lrange $foreign 0 2])" }
    if {[llength $bare]} { lappend faults "[llength $bare] loaded nets without parasitics ([lrange $bare 0 2])" }
    puts [format "parasitics %-3s %s: %d nets, %s" $corner $file [dict size $spef_nets] \
        [expr {[llength $faults] ? "FAIL ([join $faults {, }])" : "names match the layout"}]]
    if {[llength $faults]} { incr spef_faults }

    read_spef -name $corner $file
}

foreach mode $modes {
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner) -spef $corner
    }
}

# The timer's own list of drivers without parasitics, per file. A driver
# whose net has no load has no parasitics in any SPEF, so it is left out.
proc loaded_net {block instances name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(.*)/([^/]+)$} $name -> instance term]} {
        if {![dict exists $instances $instance]} { return 1 }
        set pin [[dict get $instances $instance] findITerm $term]
    } else {
        set pin [$block findBTerm $name]
    }
    if {$pin eq "NULL" || [set net [$pin getNet]] eq "NULL"} { return 0 }
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2}
}

set instances [dict create]
foreach instance [$block getInsts] {
    dict set instances [string map {\\ {}} [$instance getName]] $instance
}
foreach corner $corners {
    with_output_to_variable text [list report_parasitic_annotation -name $corner -report_unannotated]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "cannot read the parasitic annotation of corner $corner"
    }
    set bare {}
    foreach line [split $text \n] {
        if {[regexp {^\s+(\S+)$} $line -> name] && [loaded_net $block $instances $name]} {
            lappend bare $name
        }
    }
    set verdict [expr {[llength $bare] + $partial ? "FAIL" : "pass"}]
    puts [format "annotation %-3s %d unannotated drivers, %d of them loaded (%s), %d partially annotated: %s" \
        $corner $unannotated [llength $bare] [lrange $bare 0 2] $partial $verdict]
    if {$verdict eq "FAIL"} { incr spef_faults }
}

# ----------------------------------------------------------------------------
# Tree pins and sinks
# ----------------------------------------------------------------------------

# From each clock port through every cell whose output carries the clock.
# A cell whose outputs carry no clock is a sink of the tree.
set clocks {clk apb_clk}
foreach clock $clocks {
    set tree_pins($clock) [get_ports $clock]
    set sinks($clock) {}
    set visited [dict create]
    set nets [get_nets [[[$block findBTerm $clock] getNet] getName]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            if {[dict exists $visited [get_full_name $pin]]} continue
            dict set visited [get_full_name $pin] 1
            lappend tree_pins($clock) $pin
            set outputs {}
            foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                if {[sta::is_clock $output]} {
                    lappend outputs $output
                }
            }
            if {[llength $outputs] == 0} {
                lappend sinks($clock) $pin
            }
            foreach output $outputs {
                lappend tree_pins($clock) $output
                lappend nets {*}[get_nets -of_objects $output]
            }
        }
    }
}

# Registers by their clock pins, memories by their masters
set register_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
}
foreach clock $clocks {
    set groups($clock,registers) {}
    set groups($clock,memories)  {}
    set others {}
    foreach pin $sinks($clock) {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            lappend groups($clock,memories) $pin
        } elseif {[dict exists $register_pins [get_full_name $pin]]} {
            lappend groups($clock,registers) $pin
        } else {
            lappend others [get_full_name $pin]
        }
    }
    if {[llength $others] > 0} {
        puts "note: $clock reaches [llength $others] pins that are no register or memory clock pins, left out: [lrange $others 0 4]"
    }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Both constraint files start every clock's rise at 0, so the arrival of the
# rising edge is the insertion delay. It is taken midway between the early
# and the late arrival, which leaves the OCV derates out of the skew.
proc arrival {scene clock pin} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc worst_slew {scene pin} {
    with_output_to_variable text [list report_slews -scenes $scene -digits 3 $pin]
    set worst ""
    foreach {-> rise fall} [regexp -all -inline {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text] {
        set worst [expr {$worst eq "" ? max($rise, $fall) : max($worst, $rise, $fall)}]
    }
    return $worst
}

set insertion_limit 350.0
set skew_limit       80.0
set failed           0
set checks           0

# A grade that must be a drop-in for an earlier release holds the mean
# arrival at the clk registers to that release's, within the tolerance.
if {![info exists clock_mean_reference]} {
    set clock_mean_reference {}
}

puts [format "%-8s %-10s %-6s %-6s %6s %8s %8s %8s %8s  %s" \
    clock sinks mode corner count min_ps mean_ps max_ps skew_ps verdict]
foreach clock $clocks {
    foreach mode $modes {
        foreach corner $corners {
            set scene ${mode}_$corner
            array unset times
            set missing {}
            foreach group {registers memories} {
                set times($group) {}
                foreach pin $groups($clock,$group) {
                    set time [arrival $scene $clock $pin]
                    if {$time eq ""} {
                        lappend missing [get_full_name $pin]
                    } else {
                        lappend times($group) $time
                    }
                }
            }
            set all [concat $times(registers) $times(memories)]
            foreach group {registers memories} {
                if {$group eq "memories" && [llength $groups($clock,memories)] == 0} continue
                incr checks
                set count [llength $groups($clock,$group)]
                if {[llength $times($group)] == 0} {
                    puts [format "%-8s %-10s %-6s %-6s %6d %8s %8s %8s %8s  %s" \
                        $clock $group $mode $corner $count - - - - "FAIL (no arrival)"]
                    incr failed
                    continue
                }
                set low  [tcl::mathfunc::min {*}$times($group)]
                set high [tcl::mathfunc::max {*}$times($group)]
                set mean [expr {[tcl::mathop::+ {*}$times($group)] / [llength $times($group)]}]
                # Memories are judged against the registers too, since their
                # pins are sinks of the same tree.
                set skew [expr {$group eq "memories" ? [tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all] : $high - $low}]
                set faults {}
                if {$high > $insertion_limit} { lappend faults "insertion over $insertion_limit" }
                if {$skew > $skew_limit}      { lappend faults "skew over $skew_limit" }
                if {[llength $times($group)] < $count} { lappend faults "[expr {$count - [llength $times($group)]}] without arrival" }
                if {$clock eq "clk" && $group eq "registers" && [dict exists $clock_mean_reference $corner]} {
                    set reference [dict get $clock_mean_reference $corner]
                    if {abs($mean - $reference) > $clock_mean_tolerance} {
                        lappend faults [format "mean %.1f ps from %.1f" [expr {$mean - $reference}] $reference]
                    }
                }
                set verdict [expr {[llength $faults] ? "FAIL ([join $faults {, }])" : "pass"}]
                if {[llength $faults]} { incr failed }
                puts [format "%-8s %-10s %-6s %-6s %6d %8.1f %8.1f %8.1f %8.1f  %s" \
                    $clock $group $mode $corner $count $low $mean $high $skew $verdict]
            }
            if {[llength $missing] > 0} {
                puts "note: $clock $scene has no arrival at [lrange $missing 0 4]"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Slew on the clock trees
# ----------------------------------------------------------------------------

puts ""
puts [format "%-8s %-10s %-6s %-6s %6s %8s %8s  %-40s %s" \
    clock pins mode corner count worst_ps limit_ps "worst pin" verdict]
foreach clock $clocks {
    foreach mode $modes {
        set limit ""
        foreach entry $clock_slew_limits($mode) {
            lassign $entry name value
            if {$name eq $clock} {
                set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
            }
        }
        foreach corner $corners {
            set scene ${mode}_$corner
            incr checks
            set worst ""
            set worst_pin ""
            set over 0
            set unread 0
            foreach pin $tree_pins($clock) {
                set slew [worst_slew $scene $pin]
                if {$slew eq ""} {
                    incr unread
                    continue
                }
                if {$limit ne "" && $slew > $limit} {
                    incr over
                }
                if {$worst eq "" || $slew > $worst} {
                    set worst $slew
                    set worst_pin [get_full_name $pin]
                }
            }
            if {$worst eq "" || $unread > 0} {
                set verdict "FAIL ($unread pins without slew)"
                incr failed
            } elseif {$limit eq ""} {
                set verdict "reported (the constraints set no clock-path limit)"
            } elseif {$over > 0} {
                set verdict "FAIL ($over pins over)"
                incr failed
            } else {
                set verdict "pass"
            }
            puts [format "%-8s %-10s %-6s %-6s %6d %8s %8s  %-40s %s" \
                $clock tree $mode $corner [llength $tree_pins($clock)] \
                [expr {$worst eq "" ? "-" : [format %.1f $worst]}] \
                [expr {$limit eq "" ? "none" : $limit}] $worst_pin $verdict]
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
incr checks [expr {2 * [llength $corners]}]
incr failed $spef_faults
if {$failed > 0} {
    puts "clock_tree: FAIL ($failed of $checks checks)"
    exit 1
}
puts "clock_tree: PASS ($checks checks)"
