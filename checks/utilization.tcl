# ============================================================================
# utilization.tcl  Starting utilization of the floorplan
# ============================================================================

source flow/settings.tcl

set netlist   $::env(CHECK_NETLIST)
set floorplan $::env(CHECK_FLOORPLAN)

# Target and tolerance in points of utilization
set target    54.0
set tolerance  1.0

if {[file extension $floorplan] eq ".odb"} {
    read_db $floorplan
} else {
    read_lefs
    read_def $floorplan
}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Core of the floorplan
# ----------------------------------------------------------------------------

set core        [$block getCoreArea]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set core_area   [expr {$core_width * $core_height}]

# ----------------------------------------------------------------------------
# Cells and macros of the synthesized netlist
# ----------------------------------------------------------------------------

# Every instance of the netlist opens with its master and its name.
set file [open $netlist]
set text [read $file]
close $file

set keywords   {module endmodule input output inout wire reg assign}
set cells      0
set cell_area  0.0
set macros     0
set macro_area 0.0
set unknown    {}
foreach {-> master} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[[0-9]+\])?)\s*\(} $text] {
    if {$master in $keywords} continue
    set lef_master [$db findMaster $master]
    if {$lef_master eq "NULL"} {
        if {$master ni $unknown} {
            lappend unknown $master
        }
        continue
    }
    set area [expr {[$lef_master getWidth] * [$lef_master getHeight] / double($dbu * $dbu)}]
    if {[$lef_master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "core         %.2f x %.2f um, %.1f um2" $core_width $core_height $core_area]
puts [format "cells        %d, %.1f um2" $cells $cell_area]
puts [format "macros       %d, %.1f um2" $macros $macro_area]

set failed 0
if {[llength $unknown] > 0} {
    puts "masters      FAIL ([llength $unknown] without a view: [lrange $unknown 0 9])"
    incr failed
}
if {$cells == 0 || $core_area <= 0} {
    puts "netlist      FAIL (no cells in $netlist or no core in $floorplan)"
    incr failed
} else {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    if {[info exists utilization_ceiling]} {
        # The grade keeps the outline of release 1.2 and has a ceiling instead.
        set ceiling [expr {100.0 * $utilization_ceiling}]
        set verdict [expr {$utilization <= $ceiling ? "pass" : "FAIL"}]
        set bound [format "ceiling %.1f%%" $ceiling]
    } else {
        set verdict [expr {abs($utilization - $target) <= $tolerance ? "pass" : "FAIL"}]
        set bound [format "target %.1f%% within %.1f points" $target $tolerance]
    }
    if {$verdict ne "pass"} {
        incr failed
    }
    puts [format "utilization  %.2f%%, %s  %s" $utilization $bound $verdict]
}

if {$failed > 0} {
    puts "utilization: FAIL"
    exit 1
}
puts "utilization: PASS"
