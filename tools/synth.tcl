# ============================================================================
# synth.tcl  Synthesis of mvr at the slow corner
# ============================================================================

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# RVT comes first and gives the units, flops and clock gates.
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Macros last, since their views are in ns and pF
foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# The platform's bar on thin and half-drive cells, scan flops and clock gates
# stays. DFFHQx4 has no scan twin, and negative-edge flops and latches have no
# place in this design.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# ----------------------------------------------------------------------------
# Design and rules
# ----------------------------------------------------------------------------

read_rtl -top mvr $rtl_files

# Registers keep their names, values and count, so that the layout, the
# equivalence check and the register check see the RTL's registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# Synthesis keeps no margin of its own, so its late derates stand 5% above
# the constraints' to leave room for what placement adds.
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay  1.10

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results           > $out_dir/synth_results.rpt
report_cell_usage        > $out_dir/synth_cells.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt
write_netlist $out_dir/synth.v
