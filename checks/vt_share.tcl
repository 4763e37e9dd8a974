# ============================================================================
# vt_share.tcl  Share of SLVT cells in a layout or netlist
# ============================================================================

source flow/settings.tcl

set design $::env(CHECK_DESIGN)
set slvt_limit 35.0

if {[file extension $design] eq ".odb"} {
    read_db $design
} elseif {[file extension $design] eq ".def"} {
    read_lefs
    read_def $design
} else {
    read_lefs
    read_verilog $design
    link_design mvr
}

# ----------------------------------------------------------------------------
# Cells by threshold
# ----------------------------------------------------------------------------

# Taps, fillers and macros are no logic cells and stay out of the count.
set counts [dict create RVT 0 LVT 0 SLVT 0 other 0]
set others {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set name [$master getName]
    if {[string match *_SL $name]} {
        dict incr counts SLVT
    } elseif {[string match *_L $name]} {
        dict incr counts LVT
    } elseif {[string match *_R $name]} {
        dict incr counts RVT
    } else {
        dict incr counts other
        if {$name ni $others} {
            lappend others $name
        }
    }
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
    puts "vt_share: FAIL (no cells in $design)"
    exit 1
}

foreach vt {RVT LVT SLVT other} {
    puts [format "%-6s %7d cells %6.2f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
}
if {[llength $others] > 0} {
    puts "note: masters of no threshold: [lrange $others 0 9]"
}

set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
set verdict [expr {$share <= $slvt_limit ? "pass" : "FAIL"}]
puts [format "slvt share %.2f%% of %d cells, limit %.1f%%  %s" $share $cells $slvt_limit $verdict]

if {$verdict ne "pass"} {
    puts "vt_share: FAIL"
    exit 1
}
puts "vt_share: PASS"
