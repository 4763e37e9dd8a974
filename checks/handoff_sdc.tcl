# ============================================================================
# handoff_sdc.tcl  Hand-off constraints read cleanly on the netlist
# ============================================================================

source flow/settings.tcl

set netlist_file $::env(CHECK_NETLIST)
set sdc_file     $::env(CHECK_SDC)

if {[catch {
    foreach lib $slow_libs {
        read_liberty $lib
    }
    read_verilog $netlist_file
    link_design mvr
} message]} {
    puts "handoff-sdc: FAIL, $message"
    exit 1
}
puts "read: $netlist_file with [llength $slow_libs] Liberty files of ss"

# Messages are caught from read_sdc alone, since the kit's own Liberty files
# give warnings of their own.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} message]
set report [sta::redirect_string_end]
if {$failed} {
    puts "handoff-sdc: FAIL, $sdc_file stops with: $message"
    exit 1
}

set warnings [lsearch -all -inline -regexp [split $report "\n"] {^(Warning|Error)}]
puts "read: $sdc_file, [llength [all_clocks]] clocks, [llength $warnings] warnings"
foreach line [lrange $warnings 0 9] {
    puts "  miss: $line"
}
if {[llength $warnings]} {
    puts "handoff-sdc: FAIL, [llength $warnings] warnings"
    exit 1
}
puts "handoff-sdc: PASS"
