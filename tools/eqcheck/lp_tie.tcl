# ============================================================================
# lp_tie.tcl  Ties the pins that 1.3 adds to 1.2's boxes
# ============================================================================

# Each instance of MODULE gets PIN on NET for each triple MODULE PIN NET,
# and -and NET A B adds NET as the AND of the nets A and B.
set in_path  [lindex $argv 0]
set out_path [lindex $argv 1]
set words    [lrange $argv 2 end]

set ands {}
set ties {}
while {[llength $words] > 0} {
    if {[lindex $words 0] eq "-and"} {
        lappend ands [lrange $words 1 3]
        set words [lrange $words 4 end]
    } else {
        lappend ties [lrange $words 0 2]
        set words [lrange $words 3 end]
    }
}

set file [open $in_path]
set lines [split [read $file] \n]
close $file

# Declarations go before the first use, gates before endmodule.
set out {}
set tied [dict create]
set declared 0
foreach line $lines {
    if {!$declared && [string match "  wire *" $line]} {
        foreach and $ands {
            lappend out "  wire [lindex $and 0] ;"
        }
        set declared 1
    }
    if {$line eq "endmodule"} {
        foreach and $ands {
            lassign $and net a b
            lappend out "  \\\$and #(.A_SIGNED(32'd0), .A_WIDTH(32'd1), .B_SIGNED(32'd0), .B_WIDTH(32'd1), .Y_WIDTH(32'd1)) ${net}_gate (.A($a ), .B($b ), .Y($net ));"
        }
    }
    lappend out $line
    if {[regexp {^  (\S+) (\S+) \($} $line -> module instance]} {
        foreach tie $ties {
            lassign $tie tie_module pin net
            if {$tie_module eq $module} {
                lappend out "    .$pin\($net \),"
                dict incr tied $module
            }
        }
    }
}

foreach tie $ties {
    if {![dict exists $tied [lindex $tie 0]]} {
        puts stderr "lp_tie.tcl: no instance of [lindex $tie 0] in $in_path"
        exit 1
    }
}

set file [open $out_path w]
puts -nonewline $file [join $out \n]
close $file
