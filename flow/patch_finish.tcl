# ============================================================================
# patch_finish.tcl  Fill, final files and timing of the release 1.1 layout
# ============================================================================

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/patch_settings.tcl
set_thread_count $::env(FLOW_THREADS)

read_corner_views
read_lefs
read_def $build_dir/patch_spliced.def
read_corner_timing

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Each 1.0 filler that no cell overlaps goes back under its own name and in
# its own place; the gaps left beside new cells get new fillers.
# Only the patch's cells stand where 1.0 fillers stood; check_placement
# below finds any other overlap.
set taken [dict create]
set file [open $build_dir/patch_cells.txt]
foreach name [split [string trim [read $file]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "patch_finish: patch cell $name is not in the layout"
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
close $file
proc overlaps {x0 x1 y} {
    if {![dict exists $::taken $y]} {
        return 0
    }
    foreach span [dict get $::taken $y] {
        lassign $span a b
        if {$x0 < $b && $a < $x1} {
            return 1
        }
    }
    return 0
}

set restored 0
set dropped  {}
set file [open $build_dir/patch_fillers.txt]
foreach line [split [string trim [read $file]] \n] {
    lassign $line name master x y orient
    set found [$db findMaster $master]
    set x1 [expr {$x + [$found getWidth]}]
    if {[overlaps $x $x1 $y]} {
        lappend dropped $name
        continue
    }
    set inst [odb::dbInst_create $block $found $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
close $file

# The DEF carries no global connection rules, so those of flow/pdn.tcl are
# given again before every cell's supply pins are connected.
filler_placement $filler_masters
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

set unplaced [llength [lsearch -all -not [lmap inst [$block getInsts] { $inst isPlaced }] 1]]
if {$unplaced > 0} {
    error "patch_finish: $unplaced instances are not placed"
}

set file [open $build_dir/patch_fillers_dropped.txt w]
puts $file [join $dropped \n]
close $file
puts "patch_finish: $restored 1.0 fillers kept, [llength $dropped] under new cells"

# ----------------------------------------------------------------------------
# Timing on extracted wires, and threshold swaps of the patch's cells
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/patch.spef
foreach scene $corners {
    read_spef -corner $scene $build_dir/patch.spef
}

# The patch's cells may change threshold flavour where setup misses the
# margin on the extracted wires: the flavours share their footprint and
# pins, so no cell moves and no wire changes. Every other cell is held.
set patch_names [dict create]
set file [open $build_dir/patch_cells.txt]
foreach name [split [string trim [read $file]] \n] {
    dict set patch_names $name 1
}
close $file
foreach inst [$block getInsts] {
    if {![dict exists $patch_names [$inst getName]] || [string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set before [worst_slack -max -corner ss]
set swapped 0
if {$before < $patch_final_setup_margin} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -setup -sequence vt_swap -setup_margin $patch_final_setup_margin
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            error "patch_finish: the threshold swap added $name"
        }
        if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            if {![dict exists $patch_names $name]} {
                error "patch_finish: the threshold swap changed the 1.0 cell $name"
            }
            incr swapped
        }
    }
}
puts "patch_finish: setup at SS [format %.1f $before] ps before threshold swaps, $swapped patch cells swapped"

set out [open $build_dir/patch_timing.rpt w]
puts $out [format "%-4s setup_wns_ps %8.1f  before %d threshold swaps" ss_swaps $before $swapped]
foreach scene $corners {
    puts $out [format "%-4s setup_wns_ps %8.1f  hold_wns_ps %8.1f" $scene \
        [worst_slack -max -corner $scene] [worst_slack -min -corner $scene]]
}
close $out
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 >> $build_dir/patch_timing.rpt
report_checks -path_delay min -corner ss -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 >> $build_dir/patch_timing.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 >> $build_dir/patch_timing.rpt
report_check_types -max_slew -max_capacitance -max_count 20 -digits 1 >> $build_dir/patch_timing.rpt
puts "patch_finish: [exec sed -n 2,3p $build_dir/patch_timing.rpt]"

# ----------------------------------------------------------------------------
# Final files
# ----------------------------------------------------------------------------

set final_dir $build_dir/final
file mkdir $final_dir
write_db  $final_dir/mvr.odb
write_def $final_dir/mvr.def

# The netlist leaves out cells without logic: taps, fillers and decaps.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $final_dir/mvr.v

# The spare cells for the integration notes: cluster, cell, master and the
# lower-left corner in um
set dbu  [$block getDbUnitsPerMicron]
set file [open $final_dir/mvr_spares.txt w]
puts $file "# Generated by make eco-finish from the final layout of mvr release 1.1. Do not edit."
puts $file "# cluster cell master x_um y_um orient"
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match spare_* [$inst getName]] ? [$inst getName] : [continue]}
}]] {
    set inst [$block findInst $inst]
    lassign [$inst getLocation] x y
    regexp {^spare_([0-9]+)_} [$inst getName] -> cluster
    puts $file [format "%3d %-16s %-22s %8.3f %8.3f %s" $cluster [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}
close $file

