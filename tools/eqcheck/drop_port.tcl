# ============================================================================
# drop_port.tcl  Copy of a netlist without one output port
# ============================================================================

lassign $argv port source target

set file [open $source]
set text [read $file]
close $file

# The port leaves the header and its declaration becomes a wire, so that the
# cells that drive it stay in the netlist.
set count 0
incr count [regsub "\\(\\s*$port\\s*," $text "(" text]
incr count [regsub ",\\s*$port\\s*\\)" $text ")" text]
incr count [regsub ",\\s*$port\\s*," $text "," text]
incr count [regsub -line "^(\\s*)output(\\s+\\\[\[0-9:\]+\\\])?\\s+$port\\s*;" $text "\\1wire\\2 $port;" text]
if {$count != 2} {
    error "drop_port: $port found $count times in header and declarations of $source"
}

set file [open $target w]
puts -nonewline $file $text
close $file
