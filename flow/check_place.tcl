# ============================================================================
# check_place.tcl  Constraints, macros and supplies of the placed design
# ============================================================================

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
if {[info exists ::env(FLOW_SDC)]} {
    set sdc_file $::env(FLOW_SDC)
}

read_views
read_db $build_dir/place.odb

set block  [ord::get_db_block]
set failed 0

proc report {name ok detail} {
    puts [format "%-5s %-24s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failed
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every name in the constraints matches an object.
set sdc_log $build_dir/check_place_sdc.log
log_begin $sdc_log
read_timing
log_end
set file [open $sdc_log]
set unmatched [lsearch -all -inline -regexp [split [read $file] \n] {not found|does nothing|matched no|STA-05}]
close $file
report "constraint names" [expr {[llength $unmatched] == 0}] \
    "[llength $unmatched] unmatched in $sdc_file [join [lrange $unmatched 0 4] {; }]"

# Every endpoint and register clock pin is timed, and every port has a delay.
with_output_to_variable gaps {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
}
set gap_lines [lsearch -all -inline -not -exact [split [string trim $gaps] \n] {}]
report "constrained endpoints" [expr {[llength $gap_lines] == 0}] \
    "[llength $gap_lines] lines from check_setup [join [lrange $gap_lines 0 4] {; }]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Every macro is fixed in the core, on the grid, clear of the others.
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
set macro_faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macro_faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "$name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
        lappend macro_faults "$name is off the grid"
    }
    foreach other $boxes {
        lassign $other other_name left bottom right top
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
            lappend macro_faults "$name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
report "macro placement" [expr {[llength $macro_faults] == 0 && [llength $boxes] == 7}] \
    "[llength $boxes] macros [join $macro_faults {; }]"

set placed [expr {![catch {with_output_to_variable placement { check_placement -verbose }} message]}]
report "legal placement" $placed [expr {$placed ? "check_placement clean" : $message}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin is on its net, and each net is one connected grid.
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            incr open_pins
        }
    }
}
report "supply pins" [expr {$open_pins == 0}] "$open_pins supply pins off their net"

foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net} message]}]
    report "grid $net" $ok [expr {$ok ? "connected" : $message}]
}

if {$failed > 0} {
    error "check_place: $failed checks failed"
}
