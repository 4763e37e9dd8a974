# ============================================================================
# scan_swap.tcl  Replace the flip-flops of mvr by scan flip-flops
# ============================================================================

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

read_views
read_db $build_dir/floorplan.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# Every DFFHQN becomes the SDFH of its drive and threshold, with its data,
# clock and output nets kept. SE joins scan_en now; SI stays open until the
# chains are stitched after global placement. The two flops of each reset
# synchronizer are plain flops of their clock and are swapped as well.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no scan twin for $name"
    }
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flip-flops replaced"

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFFHQ}]]
if {$left > 0} {
    error "scan_swap: $left flip-flops without a scan twin remain"
}

write_db $build_dir/scan.odb
