# ============================================================================
# handoff_timing.tcl  Port slack of the block or of its model
# ============================================================================

source flow/settings.tcl
source flow/backend_settings.tcl

set role         $::env(CHECK_ROLE)
set corner       $::env(CHECK_CORNER)
set budgets      $::env(CHECK_BUDGETS)
set netlist_file $::env(CHECK_NETLIST)
set sdc_file     $::env(CHECK_SDC)
set out_file     $::env(CHECK_OUT)

proc fail {text} {
    puts "handoff-timing $::role $::corner $::budgets: FAIL, $text"
    exit 1
}

switch $corner {
    ss      { set libs $slow_libs }
    ff      { set libs $fast_libs }
    default { fail "no corner named $corner" }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The block is read flat with sign-off's parasitics. The model stands as one
# cell in a wrapper whose ports carry the block's own names.
if {$role eq "block"} {
    if {[catch {
        foreach lib $libs {
            read_liberty $lib
        }
        if {[llength [info commands read_lef]]} {
            read_lefs
        }
        read_verilog $netlist_file
        link_design mvr
        read_spef $::env(CHECK_SPEF)
    } message]} {
        fail $message
    }
    puts "read: $netlist_file with $::env(CHECK_SPEF), [llength $libs] Liberty files of $corner"
} elseif {$role eq "model"} {
    set source [open $netlist_file]
    set head ""
    while {[gets $source line] >= 0 && ![regexp {^\s*wire\s} $line]} {
        append head $line "\n"
    }
    close $source
    set ports {}
    set declarations {}
    foreach {-> direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\S+)\s*;} $head] {
        lappend ports $name
        lappend declarations " $direction $range $name;"
    }
    if {![llength $ports]} {
        fail "no port declarations in $netlist_file"
    }
    set wrapper_file [file rootname $out_file].v
    set wrapper [open $wrapper_file w]
    puts $wrapper "module mvr_wrapper ([join $ports {, }]);"
    puts $wrapper [join $declarations "\n"]
    puts $wrapper " mvr u_mvr ([join [lmap name $ports { string cat .$name ( $name ) }] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper

    # The drive of the hand-off constraints needs its buffer's view.
    if {[catch {
        sta::redirect_string_begin
        read_liberty $::env(CHECK_MODEL)
        set report [sta::redirect_string_end]
        foreach lib [lsearch -all -inline $libs *INVBUF_RVT*] {
            read_liberty $lib
        }
        read_verilog $wrapper_file
        link_design mvr_wrapper
    } message]} {
        fail $message
    }
    set warnings [lsearch -all -inline -regexp [split $report "\n"] {^(Warning|Error)}]
    foreach line $warnings {
        puts "  miss: $line"
    }
    if {[llength $warnings]} {
        fail "$::env(CHECK_MODEL) reads with [llength $warnings] warnings"
    }
    puts "read: $::env(CHECK_MODEL) without warnings, wrapper $wrapper_file with [llength $ports] ports"
} else {
    fail "no role named $role"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The hand-off constraints. The budgets are either all zero against each
# clock's ideal edge, which compares the arcs alone, or the hand-off ones,
# with each reference pin's latency taken as sign-off's mean arrival. The
# drive stays only with the hand-off budgets, as sign-off timed the block
# with it. The model keeps the global derates, which the top applies to every
# cell, and loses the case analysis and memory derates that lie inside it.
set source [open $sdc_file]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set offsets {}
if {$budgets eq "handoff"} {
    set source [open $::env(CHECK_REPORT)]
    set report [read $source]
    close $source
    foreach clock {clk apb_clk} {
        set key clock_arrival_${clock}_func_[string toupper $corner]_ns
        if {![regexp "\"$key\": (\[-0-9.eE\]+)" $report -> seconds]} {
            fail "no $key in $::env(CHECK_REPORT)"
        }
        dict set offsets $clock [expr {1000.0 * $seconds}]
    }
    puts "mean arrivals from $::env(CHECK_REPORT): $offsets ps"
}

set kept {}
foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line] && ($role eq "block" || $budgets eq "neutral")} continue
    if {$role eq "model" && [regexp {^\s*(set_case_analysis|current_design)\s} $line]} continue
    if {$role eq "model" && [regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} continue
    if {[regexp {^\s*(set_input_delay|set_output_delay)\s+(\S+)\s+(.*)$} $line -> command value rest]} {
        set reference [regexp {\-reference_pin \[get_pins \{[^\}]*\}\] } $rest]
        regsub -- {\-reference_pin \[get_pins \{[^\}]*\}\] } $rest {} rest
        if {$budgets eq "neutral"} {
            set value 0
        } elseif {$role eq "model" && $reference} {
            if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $rest -> clock] || ![dict exists $offsets $clock]} {
                fail "no mean arrival given for the reference pin of: $line"
            }
            set latency [dict get $offsets $clock]
            set value [expr {$command eq "set_input_delay" ? $value + $latency : $value - $latency}]
        } elseif {$reference} {
            fail "the block keeps its reference pins only with neutral budgets"
        }
        set line "$command $value $rest"
    }
    lappend kept $line
}
set derived_file [file rootname $out_file].sdc
set derived [open $derived_file w]
puts $derived [join $kept "\n"]
close $derived

sta::redirect_string_begin
set failed [catch {read_sdc $derived_file} message]
set report [sta::redirect_string_end]
if {$failed} {
    fail "$derived_file stops with: $message"
}
set warnings [lsearch -all -inline -regexp [split $report "\n"] {^(Warning|Error)}]
foreach line $warnings {
    puts "  miss: $line"
}
if {[llength $warnings]} {
    fail "$derived_file reads with [llength $warnings] warnings"
}
puts "constraints: $derived_file, from $sdc_file with $budgets budgets"

# ----------------------------------------------------------------------------
# Port slack, capacitance and clock latency
# ----------------------------------------------------------------------------

proc port_capacitance {port} {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq ""} {
        return {0 0}
    }
    sta::redirect_string_begin
    report_net -digits 5 [get_full_name $net]
    set report [sta::redirect_string_end]
    if {[regexp {Total capacitance: ([-0-9.]+)-([-0-9.]+)} $report -> low high]} {
        return [list $low $high]
    }
    if {[regexp {Total capacitance: ([-0-9.]+)} $report -> value]} {
        return [list $value $value]
    }
    fail "no capacitance in the net report of [get_full_name $port]"
}

# Slack is kept per data transition at the port, which is where an input's
# path starts and an output's path ends. The worst over both transitions
# would hide an error in the model's other table.
set out [open $out_file w]
set count 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set slacks {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        lappend slacks [get_property $port $property]
    }

    # An input that nothing reads has no path, whatever slack the timer gives.
    lassign {- -} low high
    if {$role eq "block" && $direction eq "input"} {
        set net [get_nets -quiet $name]
        if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            set slacks {INF INF INF INF}
        }
        lassign [port_capacitance $port] low high
    }
    puts $out [join [list port $name $direction {*}$slacks $low $high] "\t"]
    incr count
}

# Insertion of each clock's rising edge over its sinks, without drive and
# derates, as the model gives it. Then the mean arrival over the registers,
# with the drive and derates on which sign-off measured it.
proc report_latency {out kind} {
    sta::redirect_string_begin
    report_clock_latency -digits 3
    set report [sta::redirect_string_end]
    set clock ""
    set edge ""
    foreach line [split $report "\n"] {
        if {[regexp {^Clock (\S+)} $line -> clock]} continue
        if {[regexp {^(rise|fall) -> } $line -> edge]} continue
        if {$edge eq "rise" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency} $line -> low high]} {
            puts $out [join [list $kind $clock $low $high] "\t"]
        }
    }
}

if {$role eq "block"} {
    unset_timing_derate
    report_latency $out latency

    # Sign-off takes each register's arrival midway between early and late.
    set lines [split $text "\n"]
    foreach line [lsearch -all -inline -regexp $lines {^\s*set_timing_derate\s}] {
        eval $line
    }
    foreach line [lsearch -all -inline -regexp $lines {^\s*set_driving_cell\s.*get_ports \{(clk|apb_clk)\}}] {
        eval $line
    }
    # A drive set after the parasitics is timed wrongly until they are read again.
    read_spef $::env(CHECK_SPEF)
    foreach clock {clk apb_clk} {
        set arrivals {}
        foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
            if {[get_property [$pin instance] is_macro]} continue
            lappend arrivals [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
        }
        if {![llength $arrivals]} {
            fail "no registers on $clock"
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $out [join [list mean $clock $mean [llength $arrivals]] "\t"]
    }
}
close $out
puts "wrote: $out_file, $count ports"
puts "handoff-timing $role $corner $budgets: done"
