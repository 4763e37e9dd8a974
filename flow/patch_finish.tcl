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

filler_placement $filler_masters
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
# Final files
# ----------------------------------------------------------------------------

set final_dir $build_dir/final
file mkdir $final_dir
write_db  $final_dir/mvr.odb
write_def $final_dir/mvr.def

# The netlist leaves out cells without logic: taps, fillers and decaps.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $final_dir/mvr.v

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/patch.spef
foreach scene $corners {
    read_spef -corner $scene $build_dir/patch.spef
}

set out [open $build_dir/patch_timing.rpt w]
foreach scene $corners {
    puts $out [format "%-4s setup_wns_ps %8.1f  hold_wns_ps %8.1f" $scene \
        [worst_slack -max -corner $scene] [worst_slack -min -corner $scene]]
}
close $out
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 >> $build_dir/patch_timing.rpt
report_checks -path_delay min -corner ss -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 >> $build_dir/patch_timing.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 >> $build_dir/patch_timing.rpt
report_check_types -max_slew -max_capacitance -max_count 20 -digits 1 >> $build_dir/patch_timing.rpt
puts "patch_finish: [exec head -2 $build_dir/patch_timing.rpt]"
