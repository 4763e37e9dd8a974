# ============================================================================
# metal_check.tcl  Rule and wiring check of the spliced 1.2 layout
# ============================================================================

source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count $::env(FLOW_THREADS)

read_lefs
read_def $::env(METAL_CHECK_DEF)

set report $build_dir/metal_check_drc.rpt
drt::check_drc -output_file $report
set faults [check_wiring]

# Nets named by the violations
set violations 0
set nets [dict create]
set stream [open $report]
foreach line [split [read $stream] \n] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
        dict set nets $name 1
    }
}
close $stream

set file [open $build_dir/metal_check_nets.txt w]
puts $file [join [lsort [dict keys $nets]] \n]
close $file
puts "metal_check: $violations violations on [dict size $nets] nets, $faults wiring faults"
