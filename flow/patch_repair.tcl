# ============================================================================
# patch_repair.tcl  Timing repair of the release 1.1 cells alone
# ============================================================================

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/patch_settings.tcl
set_thread_count $::env(FLOW_THREADS)

read_corner_views
read_db $build_dir/patch_edit.odb
read_corner_timing
set_dont_use $dont_use_cells

set block [ord::get_db_block]

proc read_names {path} {
    set file [open $path]
    set names [split [string trim [read $file]] \n]
    close $file
    return $names
}

# ----------------------------------------------------------------------------
# Every 1.0 cell and net held
# ----------------------------------------------------------------------------

# Repair may size and buffer only the new cells and the patch's nets. A 1.0
# cell keeps its master and place, and a 1.0 net outside the patch its pins.
set new_cells [dict create]
foreach name [read_names $build_dir/patch_cells.txt] {
    dict set new_cells $name 1
}
set open_nets [dict create]
foreach name [read_names $build_dir/patch_nets.txt] {
    dict set open_nets $name 1
}
set base_names {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend base_names [$inst getName]
    }
}
set base_names [lsort $base_names]
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $open_nets [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# Spare cells stay as they are, and so do the buffers that keep the new
# loads off the decision sums' flops.
foreach name [dict keys $new_cells] {
    if {[string match spare_* $name] || [string match patch_leaf_buffer_* $name]} {
        [$block findInst $name] setDoNotTouch 1
    }
}

# ----------------------------------------------------------------------------
# Repair on placement estimates
# ----------------------------------------------------------------------------

# Every 1.0 cell is locked before repair, whose own legalization of the
# cells that it inserts would otherwise shift their neighbours.
set locked {}
set standing [dict create]
foreach name $base_names {
    set inst [$block findInst $name]
    dict set standing $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

estimate_parasitics -placement
source $::env(FLOW_REPAIR_HOOK)
set before [dict create]
foreach scene $corners {
    dict set before $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# The router's timer gives a net held by case analysis no transition at its
# driver (flow/eco.tcl), so slew is repaired with the held inputs freed, as
# in the 1.0 ECO stage.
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

set held {}
foreach {port value} [free_held_inputs] {
    lappend held $port $value
}
repair_design -case_ports -slew_margin $eco_slew_margin
foreach {port value} $held {
    set_case_analysis $value $port
}
repair_timing -setup -setup_margin $patch_setup_margin
repair_timing -hold  -hold_margin  $hold_margin

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The stage fails if a 1.0 cell moved or changed its master.
set changed {}
dict for {name was} $standing {
    set inst [$block findInst $name]
    if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $was} {
        lappend changed $name
    }
}
if {[llength $changed] > 0} {
    error "patch_repair: [llength $changed] 1.0 cells moved or changed, such as [lindex $changed 0]"
}

# Repair's new cells and nets join the patch.
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $new_cells $name] && [lsearch -exact -sorted $base_names $name] < 0} {
        dict set new_cells $name 1
        incr added
    }
}

# Nets on the repair's cells join the patch's nets.
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set open_nets [$net getName] 1
        }
    }
}
# Repair may have removed some of the patch's own buffers again.
set file [open $build_dir/patch_cells.txt w]
puts $file [join [lsort [lmap name [dict keys $new_cells] {
    expr {[$block findInst $name] eq "NULL" ? [continue] : $name}
}]] \n]
close $file
set routed_nets [lsearch -all -inline -not -exact [lmap name [dict keys $open_nets] {
    expr {[$block findNet $name] eq "NULL" ? "" : $name}
}] ""]
set file [open $build_dir/patch_nets.txt w]
puts $file [join [lsort $routed_nets] \n]
close $file

# ----------------------------------------------------------------------------
# Checkpoint and reports
# ----------------------------------------------------------------------------

write_db  $build_dir/patch_repair.odb
write_def $build_dir/patch_repair.def

report_checks -path_delay max -group_path_count 10 -digits 1 > $build_dir/patch_repair_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/patch_repair_hold.rpt

set summary [open $build_dir/patch_repair.rpt w]
foreach scene $corners {
    lassign [dict get $before $scene] setup hold
    puts $summary [format "%-24s %.1f" ${scene}_setup_before_ps $setup]
    puts $summary [format "%-24s %.1f" ${scene}_hold_before_ps $hold]
    puts $summary [format "%-24s %.1f" ${scene}_setup_after_ps [worst_slack -max -scene $scene]]
    puts $summary [format "%-24s %.1f" ${scene}_hold_after_ps [worst_slack -min -scene $scene]]
}
puts $summary [format "%-24s %d" repair_cells $added]
puts $summary [format "%-24s %d" patch_nets [llength $routed_nets]]
close $summary
