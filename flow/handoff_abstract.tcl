# ============================================================================
# handoff_abstract.tcl  LEF abstract, netlist, constraints and pin order
# ============================================================================

source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count $::env(FLOW_THREADS)

set view_dir $build_dir/handoff
file mkdir $view_dir

read_views
read_db $build_dir/final/mvr.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

# Every layer that the block uses is blocked over the whole die. The top
# crosses the block on M9 and joins its supply at the M8 pins.
write_abstract_lef -bloat_occupied_layers $view_dir/mvr.lef

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $view_dir/mvr.v

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Port budgets are written against the routed tree.
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
write_sdc $view_dir/mvr.sdc

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

# Signal pins by side, each with its layer and its place along the edge in
# um (from the south for the west and east sides, from the west for the
# north and south sides). The supply pins are the M8 straps of the LEF.
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set gaps [list \
                west  [expr {$x - [$die xMin]}] \
                east  [expr {[$die xMax] - $x}] \
                south [expr {$y - [$die yMin]}] \
                north [expr {[$die yMax] - $y}]]
            set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
            set along [expr {$side in {west east} ? $y : $x}]
            lappend pins [list [$bterm getName] $side [[$box getTechLayer] getName] [expr {$along / double($dbu)}]]
        }
    }
}

set order [open $view_dir/mvr_pins.txt w]
puts $order [format "%-20s %-6s %-6s %12s" pin side layer position_um]
foreach side {west north east south} {
    foreach pin [lsort -real -index 3 [lsearch -all -inline -index 1 $pins $side]] {
        puts $order [format "%-20s %-6s %-6s %12.3f" {*}$pin]
    }
}
close $order
