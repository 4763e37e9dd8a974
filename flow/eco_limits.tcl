# ============================================================================
# eco_limits.tcl  Slew and capacitance limits of the routed mvr
# ============================================================================

source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count $::env(FLOW_THREADS)
set started [clock seconds]

set mode      $::env(FLOW_MODE)
set sdc       [dict get $limit_modes $mode]
set limit_dir $build_dir/eco_limits
file mkdir $limit_dir

proc read_report {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# ----------------------------------------------------------------------------
# Routed design on extracted wires
# ----------------------------------------------------------------------------

# The DEF is read, since this timer cannot open the router's database.
read_lefs
read_corner_views
read_def $build_dir/eco.def

# Port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Each corner reads the extraction on its own. Read once for both, the fast
# corner kept the slow corner's loads (5.9 against 6.8 fF on one pin).
foreach scene $corners {
    read_spef -corner $scene $build_dir/eco.spef
}

# A driver without parasitics would read the bare pin load, so any on a
# routed net counts as a failure.
set annotation_file $limit_dir/${mode}_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_file
set annotation [read_report $annotation_file]
if {[regexp -all {Found \d+} $annotation] != 2} {
    error "eco_limits: cannot read the parasitic annotation report"
}
set block [ord::get_db_block]
set unannotated 0
foreach line [split $annotation \n] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match Found* $name]} continue
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
        error "eco_limits: unannotated driver $name is not in the design"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        incr unannotated
    }
}

# ----------------------------------------------------------------------------
# Limits in every corner
# ----------------------------------------------------------------------------

set failures {}
set summary [open $limit_dir/$mode.rpt w]
puts $summary [format "%-6s %-6s %10s %10s %10s %10s %8s %8s" \
    mode corner slew_ps slew_limit cap_ff cap_limit slew_over cap_over]

foreach scene $corners {
    set worst_file $limit_dir/${mode}_$scene.rpt
    set over_file  $limit_dir/${mode}_${scene}_over.rpt
    report_check_types -scenes $scene -max_slew -max_capacitance -digits 1 > $worst_file
    report_check_types -scenes $scene -max_slew -max_capacitance -violators -digits 1 > $over_file
    set worst [read_report $worst_file]
    set over  [read_report $over_file]

    set fields {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \((?:MET|VIOLATED)\)$}
    set found [regexp -all -inline -line $fields $worst]
    if {[llength $found] != 8 || [string first "max capacitance" $worst] < 0} {
        error "eco_limits: cannot read the worst slew and capacitance of $mode $scene"
    }
    lassign $found -> slew_pin slew_limit slew -> cap_pin cap_limit cap
    if {$slew <= 0} {
        error "eco_limits: $mode $scene reads no slew at all"
    }

    # Violators are counted in the slew section, ahead of the capacitance one.
    set split [string first "max capacitance" $over]
    if {$split < 0} {
        set split [string length $over]
    }
    set slew_over [regexp -all -line {\(VIOLATED\)$} [string range $over 0 $split]]
    set cap_over  [regexp -all -line {\(VIOLATED\)$} [string range $over $split end]]

    puts $summary [format "%-6s %-6s %10.1f %10.1f %10.1f %10.1f %8d %8d" \
        $mode $scene $slew $slew_limit $cap $cap_limit $slew_over $cap_over]
    if {$slew_over > 0} {
        lappend failures "$mode $scene: $slew_over pins over the slew limit, worst $slew_pin $slew ps (limit $slew_limit)"
    }
    if {$cap_over > 0} {
        lappend failures "$mode $scene: $cap_over pins over the capacitance limit, worst $cap_pin $cap fF (limit $cap_limit)"
    }
}

puts $summary [format "%-24s %d" unannotated_drivers $unannotated]
puts $summary [format "%-24s %d" stage_s [expr {[clock seconds] - $started}]]
close $summary

if {$unannotated > 0} {
    lappend failures "$mode: $unannotated drivers have no extracted parasitics"
}
foreach failure $failures {
    puts "eco_limits: FAIL $failure"
}
if {[llength $failures]} {
    puts "eco_limits: pins are listed in $limit_dir/${mode}_*_over.rpt"
    exit 1
}
puts "eco_limits: $mode meets the slew and capacitance limits in [join $corners {, }]"
