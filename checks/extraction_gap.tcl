# ============================================================================
# extraction_gap.tcl  One path on the flow's and on sign-off's parasitics
# ============================================================================

# Times the worst hold path from one port (CHECK_FROM) at one corner on one
# extraction (CHECK_SPEF) with the mode's constraints, and writes its slack,
# each pin of the data path with its arrival, and the capture register's
# clock arrival to CHECK_REPORT. make report-extraction-gap runs it on the
# flow's parasitics and on sign-off's and sets the two side by side, so that
# the gap between the flow's hold slack and sign-off's can be put down to
# the cells and nets that make it (review finding S3). It judges nothing; a
# path that is not found fails.

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

set layout  $::env(CHECK_LAYOUT)
set corner  $::env(CHECK_CORNER)
set mode    $::env(CHECK_MODE)
set from    $::env(CHECK_FROM)
set spef    $::env(CHECK_SPEF)
set out     $::env(CHECK_REPORT)
set sdc_dir [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "constraints"}]
set sdc     $sdc_dir/mvr_$mode.sdc
set liberty_dir [expr {[info exists ::env(CHECK_LIBERTY_DIR)] ? $::env(CHECK_LIBERTY_DIR) : ""}]

foreach file [list $layout $spef $sdc] {
    if {![file readable $file]} { error "extraction_gap: cannot read $file" }
}

suppress_message STA 1111
suppress_message STA 1212
foreach lib [lmap lib $slow_libs { string map [list _SS_ _${corner}_] $lib }] {
    if {$liberty_dir ne "" && [file readable $liberty_dir$lib]} {
        set lib $liberty_dir$lib
    }
    read_liberty $lib
}
read_lefs
read_def $layout

read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [get_clocks {clk apb_clk}]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

set paths [find_timing_paths -path_delay min -from [get_ports $from] -group_path_count 1 -endpoint_path_count 1]
if {[llength $paths] == 0} { error "extraction_gap: no hold path from $from" }
set path      [lindex $paths 0]
set end_pin   [get_property $path endpoint]
set clock_pin [lindex [get_pins -of_objects [get_cells -of_objects $end_pin] -filter "is_clock"] 0]
if {$clock_pin eq ""} { error "extraction_gap: no clock pin at [get_full_name $end_pin]" }

set report [open $out w]
puts $report [format "slack\t%.3f" [get_property $path slack]]
puts $report "endpoint\t[get_full_name $end_pin]"
foreach point [get_property $path points] {
    puts $report [format "data\t%s\t%.3f" [get_full_name [get_property $point pin]] [get_property $point arrival]]
}
puts $report [format "capture\t%s\t%.3f" [get_full_name $clock_pin] [get_property $clock_pin arrival_max_rise]]
close $report
puts "extraction_gap: $mode $corner from $from written to $out"
