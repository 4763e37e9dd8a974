# ============================================================================
# place.tcl  Global placement, scan chains, repair and legal placement
# ============================================================================

source flow/settings.tcl
source flow/scan_stitch.tcl
set_thread_count $::env(FLOW_THREADS)

read_views
read_db $build_dir/pdn.odb
read_timing
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# A release whose global route overflowed at a memory's pin edge keeps the
# channel between two memories side by side free of logic in global
# placement (place_channels: pairs of west and east memories). The soft
# blockage leaves the channel's rows to the east memory's pin buffers,
# which repair and legalisation may still place there.
set channel_regions {}
if {[info exists place_channels]} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    foreach pair $place_channels {
        lassign [lmap name $pair { [$block findInst $name] getBBox }] west east
        set region [list [expr {[$west xMax] / double($dbu)}] \
                         [expr {max([$west yMin], [$east yMin]) / double($dbu)}] \
                         [expr {[$east xMin] / double($dbu)}] \
                         [expr {min([$west yMax], [$east yMax]) / double($dbu)}]]
        create_blockage -region $region -soft
        puts [format "place: soft blockage between %s and %s at %.2f %.2f %.2f %.2f um" {*}$pair {*}$region]
        lappend channel_regions $region
    }
}

# A release whose global route then still overflowed among the logic also
# places for routes (place_routability): the placer swells cells where its
# estimate of the routes crowds.
set place_options [list -timing_driven -density $place_density -random_seed $place_seed]
if {[info exists place_routability] && $place_routability} {
    lappend place_options -routability_driven
}
global_placement {*}$place_options

# A release that also closes the channels to repair (place_channels_closed)
# turns them into hard blockages for the rest of this stage: legal
# placement moves the cells that global placement left there out, and the
# buffers that repair adds stay out. Nets between the logic west and east
# of a memory pair then go round the memories, where repair had put their
# buffers in the channel and their wires over the memories (specification,
# section 14.5). The blockages go before the placement check, since they
# cover the channels' taps.
set closed_channels {}
if {[info exists place_channels_closed] && $place_channels_closed} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    foreach region $channel_regions {
        lassign [lmap value $region { expr {round($value * $dbu)} }] x0 y0 x1 y1
        lappend closed_channels [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    }
    puts "place: [llength $closed_channels] channels closed to legal placement and repair"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

stitch_scan_chains $build_dir/scan_chains.rpt

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------

# Every port that switches meets a buffer of its own. Inputs held by case
# analysis are left out by buffer_ports and get theirs by name.
buffer_ports -inputs -outputs
foreach name {scan_en test_mode} {
    insert_buffer -net $name -buffer_cell BUFx4_ASAP7_75t_R \
        -buffer_name ${name}_port_buffer -net_name ${name}_port
}
hold_port_nets

estimate_parasitics -placement

# scan_en is held by case analysis, so its net needs -case_ports to get the
# buffer tree that shift mode relies on.
repair_design -case_ports

# The router's timer gives a net held by case analysis no transition at its
# driver, so repair at this stage leaves the scan_en tree with small drivers
# (sign-off read 586 ps behind one INVx1 where this timer read 143). Every
# buffer and inverter of the tree is raised to at least the drive of the
# listed cells, which keeps the routed tree within the slew limit before the
# ECO stage.
set pending [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)x([0-9]+)[a-z]*_ASAP7_75t_(R|L|SL)$} $master -> kind drive vt]} continue
        if {$drive < 8} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $scan_enable_drivers $kind]_ASAP7_75t_$vt]
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
            lappend pending $output
        }
    }
}
detailed_placement

# Timing is repaired on the legal placement, since legalizing moves cells far
# enough to undo a repair made on the global one.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
foreach blockage $closed_channels {
    odb::dbBlockage_destroy $blockage
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/place_hold.rpt
check_setup -verbose > $build_dir/place_check_setup.rpt

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set summary [open $build_dir/place_summary.rpt w]
puts $summary [format "setup_wns_ps        %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps        %.1f" [total_negative_slack -max]]
puts $summary [format "hold_worst_ps       %.1f" [worst_slack -min]]
puts $summary [format "cells               %d"   $cells]
puts $summary [format "cell_area_um2       %.1f" $cell_area]
puts $summary [format "core_area_um2       %.1f" $core_area]
close $summary
report_design_area

write_db      $build_dir/place.odb
write_def     $build_dir/place.def
write_verilog -remove_cells {TAPCELL*} $build_dir/place.v
