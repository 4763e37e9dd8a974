# ============================================================================
# scan_stitch.tcl  Scan chains of mvr stitched by location
# ============================================================================

# The clock port that reaches a net through buffers and clock gates
proc clock_source {net} {
    if {[dict exists $::clock_of $net]} {
        return [dict get $::clock_of $net]
    }
    set source ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set source [$bterm getName]
        }
    }
    set driver [$net getFirstOutput]
    if {$source eq "" && $driver ne "NULL"} {
        set inst [$driver getInst]
        set through [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : ""}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {$through eq "" || [[$iterm getMTerm] getName] eq $through} {
                set source [clock_source [$iterm getNet]]
                break
            }
        }
    }
    dict set ::clock_of $net $source
    return $source
}

# The clock domains of the registers and macros in a net's fan-in cone
proc source_domains {net {depth 8}} {
    if {[dict exists $::domains_of $net]} {
        return [dict get $::domains_of $net]
    }
    set found {}
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && $depth > 0} {
        set inst  [$driver getInst]
        set clock [$inst findITerm [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]]
        if {$clock ne "NULL"} {
            set found [list [clock_source [$clock getNet]]]
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend found {*}[source_domains [$iterm getNet] [expr {$depth - 1}]]
                }
            }
            set found [lsort -unique $found]
        }
    }
    dict set ::domains_of $net $found
    return $found
}

# A flop that captures data from another clock, such as a synchronizer's first
# stage, must not end a chain.
proc captures_crossing {inst domain} {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
        return 0
    }
    expr {[llength [lsearch -all -not -exact [source_domains $data] $domain]] > 0}
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        $pin connect $net
    }
    return $net
}

# The RTL ties each scan output low; the tie cell and its net go.
proc free_scan_output {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
        odb::dbNet_destroy $net
    }
}

proc stitch_scan_chains {report} {
    set block [ord::get_db_block]
    set ::clock_of   [dict create]
    set ::domains_of [dict create]

    # Scan flops by clock domain, with the capture flops of crossings marked
    set domains [dict create clk {} apb_clk {}]
    set captures {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set domain [clock_source [[$inst findITerm CLK] getNet]]
        if {![dict exists $domains $domain]} {
            error "scan: [$inst getName] is clocked from '$domain'"
        }
        dict lappend domains $domain $inst
        if {[captures_crossing $inst $domain]} {
            lappend captures $inst
        }
    }

    # Core flops in horizontal bands of equal count, each band west to east.
    # Bands go to the chains in the order of their scan outputs on the east edge.
    set core_chains [expr {$::scan_chains - 1}]
    set by_height [lsort -real -index 1 [lmap inst [dict get $domains clk] {
        list $inst [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
    }]]
    set band_size [expr {int(ceil([llength $by_height] / double($core_chains)))}]
    set core_ids {}
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        if {$chain != $::scan_apb_chain} {
            lappend core_ids $chain
        }
    }
    set outputs [lsort -real -index 1 [lmap chain $core_ids {
        list $chain [[[$block findBTerm scan_out\[$chain\]] getBBox] yCenter]
    }]]
    set chains [dict create]
    for {set band 0} {$band < $core_chains} {incr band} {
        set members [lrange $by_height [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]]
        set chain [lindex $outputs $band 0]
        dict set chains $chain [lmap item [lsort -real -index 2 $members] { lindex $item 0 }]
    }
    dict set chains $::scan_apb_chain [lmap item [lsort -real -index 1 [lmap inst [dict get $domains apb_clk] {
        list $inst [lindex [$inst getLocation] 0]
    }]] { lindex $item 0 }]

    # Stitch each chain, with a capture flop of a crossing never at its end.
    set file [open $report w]
    dict for {chain members} $chains {
        set length [llength $members]
        if {$length == 0} {
            error "scan: chain $chain is empty"
        }
        if {$length > $::scan_max_length} {
            puts "scan: chain $chain has $length flops, over $::scan_max_length"
        }
        set last [expr {$length - 1}]
        while {$last > 0 && [lindex $members $last] in $captures} {
            incr last -1
        }
        set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

        set net [port_net $block scan_in\[$chain\]]
        foreach inst $members {
            [$inst findITerm SI] connect $net
            set net [output_net $block $inst]
        }
        free_scan_output $block scan_out\[$chain\]
        [$block findBTerm scan_out\[$chain\]] connect $net

        set domain [expr {$chain == $::scan_apb_chain ? "apb_clk" : "clk"}]
        puts $file [format "chain %2d  domain %-7s  flops %4d  first %s  last %s" \
            $chain $domain $length [[lindex $members 0] getName] [[lindex $members end] getName]]
    }
    close $file
}
