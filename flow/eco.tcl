# ============================================================================
# eco.tcl  Timing repair of the routed mvr on extracted wires
# ============================================================================

source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count $::env(FLOW_THREADS)
set started [clock seconds]

read_corner_views
read_db $build_dir/route.odb
read_corner_timing
hold_port_nets
set_dont_use $dont_use_cells

set block [ord::get_db_block]

proc extract_corners {spef} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $spef
    foreach scene $::corners {
        read_spef -corner $scene $spef
    }
}

# The router's timer gives a net held by case analysis no transition at its
# driver and reads only the wire's own part at the loads (62 against 413 ps
# on one scan_en branch behind an INVx1). Slew is therefore read and
# repaired with the held inputs freed.
proc free_held_inputs {} {
    set held {}
    foreach port [all_inputs] {
        set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
        if {$value in {0 1}} {
            lappend held $port $value
            unset_case_analysis $port
        }
    }
    return $held
}

proc hold_inputs {held} {
    foreach {port value} $held {
        set_case_analysis $value $port
    }
}

proc slew_violations {} {
    set held [free_held_inputs]
    set count [sta::max_slew_violation_count]
    hold_inputs $held
    return $count
}

# Worst setup and hold slack of every corner
proc slacks {} {
    set found {}
    foreach scene $::corners {
        dict set found $scene setup [worst_slack -max -scene $scene]
        dict set found $scene hold  [worst_slack -min -scene $scene]
    }
    return $found
}

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_corners $build_dir/eco_before.spef
set before [slacks]
set worst [tcl::mathfunc::min {*}[lmap scene $corners {
    expr {min([dict get $before $scene setup], [dict get $before $scene hold])}
}]]
set slew_misses [slew_violations]
set round_made 0

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

# A database that meets timing and slew is passed on as it is.
if {$worst < 0 || $slew_misses > 0} {
    set round_made 1
    remove_fillers

    set standing [dict create]
    foreach inst [$block getInsts] {
        dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    global_route -start_incremental

    # Extracted wires give the long scan_en branches more slew than the
    # placement estimate did, and scan_en is held by case analysis.
    set held [free_held_inputs]
    repair_design -case_ports -slew_margin $eco_slew_margin
    hold_inputs $held
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold  -hold_margin  $eco_hold_margin

    # Cells that kept their master are locked while the new and resized ones
    # are legalized.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $standing $name]} continue
        if {[lindex [dict get $standing $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Nets on new, resized or moved cells lose their wires and are routed
    # again.
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $standing $name] && [dict get $standing $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets routed again"

    global_route -end_incremental

    detailed_route \
        -output_drc $build_dir/eco_drc.rpt \
        -or_seed    $route_seed \
        -verbose    1
    set route_violations [detailed_route_num_drvs]

    filler_placement $filler_masters
    global_connect
    check_placement -verbose
}

# ----------------------------------------------------------------------------
# Checkpoint and reports
# ----------------------------------------------------------------------------

write_db  $build_dir/eco.odb
write_def $build_dir/eco.def

if {$round_made} {
    extract_corners $build_dir/eco.spef
} else {
    file copy -force $build_dir/eco_before.spef $build_dir/eco.spef
    set route_violations 0
}
set after [slacks]

file delete $build_dir/eco_sinks.rpt
report_sinks $build_dir/eco_sinks.rpt "routed, on extracted wires"

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/eco_hold.rpt

set summary [open $build_dir/eco_summary.rpt w]
puts $summary [format "%-24s %d" round_made $round_made]
puts $summary [format "%-24s %d" slew_misses_before $slew_misses]
puts $summary [format "%-24s %d" slew_misses_after [slew_violations]]
foreach scene $corners {
    foreach check {setup hold} {
        puts $summary [format "%-24s %.1f" ${scene}_${check}_before_ps [dict get $before $scene $check]]
        puts $summary [format "%-24s %.1f" ${scene}_${check}_after_ps [dict get $after $scene $check]]
    }
}
puts $summary [format "%-24s %d" route_violations $route_violations]
puts $summary [format "%-24s %d" stage_s [expr {[clock seconds] - $started}]]
close $summary

if {$route_violations > 0} {
    error "eco: detailed route leaves $route_violations violations, listed in $build_dir/eco_drc.rpt"
}
