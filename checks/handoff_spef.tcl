# ============================================================================
# handoff_spef.tcl  Parasitics cover every driven and loaded net
# ============================================================================

source flow/settings.tcl
source flow/backend_settings.tcl

set corner       $::env(CHECK_CORNER)
set netlist_file $::env(CHECK_NETLIST)
set spef_file    $::env(CHECK_SPEF)

switch $corner {
    ss      { set libs $slow_libs }
    ff      { set libs $fast_libs }
    default { puts "handoff-spef: FAIL, no corner named $corner"; exit 1 }
}

if {[catch {
    foreach lib $libs {
        read_liberty $lib
    }
    read_verilog $netlist_file
    link_design mvr
} message]} {
    puts "handoff-spef $corner: FAIL, $message"
    exit 1
}

# A name that the netlist lacks is only a warning of read_spef.
sta::redirect_string_begin
set failed [catch {read_spef $spef_file} message]
set report [sta::redirect_string_end]
if {$failed} {
    puts "handoff-spef $corner: FAIL, $spef_file stops with: $message"
    exit 1
}
set warnings [lsearch -all -inline -regexp [split $report "\n"] {^(Warning|Error)}]
foreach line [lrange $warnings 0 9] {
    puts "  miss: $line"
}
if {[llength $warnings]} {
    puts "handoff-spef $corner: FAIL, $spef_file reads with [llength $warnings] warnings"
    exit 1
}
puts "read: $netlist_file with $spef_file, [llength $libs] Liberty files of $corner"

# ----------------------------------------------------------------------------
# Drivers without parasitics
# ----------------------------------------------------------------------------

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    puts "handoff-spef $corner: FAIL, the annotation report does not parse"
    exit 1
}

# A driver whose net has no load needs no parasitics.
set loaded {}
set unloaded 0
foreach line [split $report "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        puts "handoff-spef $corner: FAIL, the reported driver $name is no pin"
        exit 1
    }
    set net [expr {[get_ports -quiet $name] ne "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    set loads {}
    if {$net ni {"" NULL}} {
        set loads [concat \
            [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {[llength $loads]} {
        lappend loaded $name
    } else {
        incr unloaded
    }
}
if {$unannotated != [llength $loaded] + $unloaded} {
    puts "handoff-spef $corner: FAIL, $unannotated unannotated drivers reported and [expr {[llength $loaded] + $unloaded}] listed"
    exit 1
}

set nets [llength [get_nets *]]
puts "nets: $nets; drivers without parasitics: $unannotated, of which $unloaded drive no load; partly annotated: $partial"
foreach name [lrange $loaded 0 9] {
    puts "  miss: $name drives loads and has no D_NET"
}
if {[llength $loaded] || $partial} {
    puts "handoff-spef $corner: FAIL, [llength $loaded] loaded nets without parasitics, $partial partly annotated"
    exit 1
}
puts "handoff-spef $corner: PASS"
