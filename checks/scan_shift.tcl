# ============================================================================
# scan_shift.tcl  Scan shift simulation of every stitched chain
# ============================================================================

lassign $argv netlist report work
source flow/settings.tcl
file mkdir $work

set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

proc fail {message} {
    puts "scan_shift: FAIL ($message)"
    exit 1
}

# ----------------------------------------------------------------------------
# Chains from the stitch report
# ----------------------------------------------------------------------------

set file [open $report]
set chains [dict create]
foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^chain\s+(\d+)\s+domain\s+(\S+)\s+flops\s+(\d+)\s} $line -> chain domain length]} {
        fail "unread line in $report: $line"
    }
    if {[dict exists $chains $chain]} {
        fail "chain $chain twice in $report"
    }
    dict set chains $chain [list $domain $length]
}
close $file

if {[dict size $chains] != $scan_chains} {
    fail "$report lists [dict size $chains] chains, not $scan_chains"
}

# ----------------------------------------------------------------------------
# Masters of the netlist
# ----------------------------------------------------------------------------

set file [open $netlist]
set text [read $file]
close $file

set keywords {module endmodule input output inout wire reg assign}
set masters  [dict create]
foreach {-> master} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[[0-9]+\])?)\s*\(} $text] {
    if {$master ni $keywords} {
        dict incr masters $master
    }
}

# Every scan flop of the kit has only an inverted output, so a chain inverts
# when it holds an odd number of flops.
foreach master [dict keys $masters] {
    if {[string match SDF* $master] && ![regexp {^SDF[HL]x[0-9]+_ASAP7_75t_} $master]} {
        fail "scan flop $master of unknown output polarity"
    }
}

set table [open $work/chains.txt w]
dict for {chain entry} $chains {
    lassign $entry domain length
    if {$domain ni {clk apb_clk}} {
        fail "chain $chain on unknown clock $domain"
    }
    puts $table [format "%2d %d %4d %d" $chain [expr {$domain eq "apb_clk"}] $length [expr {$length % 2}]]
}
close $table

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The cells' functions come from the slow Liberty views, which leave out the
# clock gates. Those get a latch model here, and taps and fillers an empty one.
set cell_libs [lsearch -all -inline -not $slow_libs *fakeram*]
set script [join [lmap lib $cell_libs { string cat "read_liberty -ignore_miss_func " $lib }] "; "]
if {[catch {exec yosys -q -p "$script; write_verilog -noattr $work/cells.v" >& $work/cells.log}]} {
    fail "cell models not written, see $work/cells.log"
}

set file [open $work/cells.v]
set modeled [regexp -all -inline -line {^module ([A-Za-z0-9_]+)\(} [read $file]]
close $file
set modeled [lmap {-> name} $modeled { set name }]

set extra [open $work/extra_cells.v w]
foreach master [lsort [dict keys $masters]] {
    if {$master in $modeled || $master eq "mvr" || [string match fakeram* $master]} continue
    if {[string match ICG* $master]} {
        puts $extra "module $master (output GCLK, input ENA, input SE, input CLK);"
        puts $extra "  reg enable;"
        puts $extra "  always_latch if (!CLK) enable <= ENA | SE;"
        puts $extra "  assign GCLK = CLK & enable;"
        puts $extra "endmodule"
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        puts $extra "module $master ();"
        puts $extra "endmodule"
    } else {
        close $extra
        fail "no model for $master"
    }
}
close $extra

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

set memory_models [glob rtl/model/*.v]
set build [list verilator --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --top-module scan_shift_tb --Mdir $work/obj \
    checks/scan_shift_tb.sv $netlist $work/cells.v $work/extra_cells.v {*}$memory_models]
if {[catch {exec {*}$build >& $work/build.log}]} {
    fail "simulation not built, see $work/build.log"
}

catch {exec $work/obj/Vscan_shift_tb +chains=$work/chains.txt +verilator+rand+reset+2 +verilator+seed+1 >& $work/run.log}
set file [open $work/run.log]
set lines [split [string trim [read $file]] \n]
close $file
foreach line $lines {
    if {[regexp {^(chain|scan_shift:)} $line]} {
        puts $line
    }
}
if {![string match "scan_shift: PASS*" [lindex [lsearch -all -inline $lines scan_shift:*] end]]} {
    if {[llength [lsearch -all $lines scan_shift:*]] == 0} {
        puts "scan_shift: FAIL (the simulation ended without a verdict, see $work/run.log)"
    }
    exit 1
}
