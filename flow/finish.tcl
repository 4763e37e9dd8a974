# ============================================================================
# finish.tcl  Final database, DEF and netlist of mvr
# ============================================================================

source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count $::env(FLOW_THREADS)

read_db $build_dir/eco.odb

set final_dir $build_dir/final
file mkdir $final_dir

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every supply pin is joined and every cell is legal before the files go out.
global_connect
check_placement -verbose

set unplaced [llength [lsearch -all -not [lmap inst [[ord::get_db_block] getInsts] { $inst isPlaced }] 1]]
if {$unplaced > 0} {
    error "finish: $unplaced instances are not placed"
}

# ----------------------------------------------------------------------------
# Final files
# ----------------------------------------------------------------------------

write_db  $final_dir/mvr.odb
write_def $final_dir/mvr.def

# The netlist leaves out cells without logic: taps, fillers and decaps.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $final_dir/mvr.v
