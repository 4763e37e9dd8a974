# ============================================================================
# check_floorplan.tcl  Placed design against the floorplan and scan targets
# ============================================================================

source flow/settings.tcl
source flow/scan_stitch.tcl
set_thread_count $::env(FLOW_THREADS)

read_views
read_db $build_dir/place.odb

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set die    [$block getDieArea]
set failed 0

proc report {name ok detail} {
    puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failed
    }
}

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc overlaps {box left bottom right top} {
    expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}
}

set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Synthesized cells counted from the netlist, by the masters' LEF sizes
set cell_area 0.0
set netlist [open $build_dir/synth.v]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL))\s} $line -> name]} {
        set master [[ord::get_db] findMaster $name]
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
close $netlist
set macro_area 0.0
foreach inst $macros {
    set macro_area [expr {$macro_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
}
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {[info exists utilization_ceiling]} {
    # The grade keeps the outline of release 1.2 and has a ceiling instead.
    report "start utilization" [expr {$utilization <= $utilization_ceiling}] \
        [format "%.4f (ceiling %.3f; cells %.1f um2, macros %.1f um2, core %.2f x %.2f um)" \
            $utilization $utilization_ceiling $cell_area $macro_area $core_width $core_height]
} else {
    report "start utilization" \
        [expr {$start_utilization == 0.54 && abs($utilization - $start_utilization) <= $utilization_slack}] \
        [format "%.4f (target 0.54 +- %.2f; cells %.1f um2, macros %.1f um2, core %.2f x %.2f um)" \
            $utilization $utilization_slack $cell_area $macro_area $core_width $core_height]
}

set ratio [expr {$core_width / $core_height}]
report "outline ratio" [expr {$core_aspect == 1.5 && abs($ratio - 1.5) <= 0.05}] [format "%.3f width over height (target 1.5 +- 0.05)" $ratio]

# ----------------------------------------------------------------------------
# Keep-outs and orientation
# ----------------------------------------------------------------------------

# The pin edge of a placed macro, from its signal pins
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set sum [expr {$sum + [[$iterm getBBox] xCenter]}]
        incr count
    }
    expr {$sum / $count > [$box xCenter] ? "east" : "west"}
}

set halo_faults {}
set facing_faults {}
foreach inst $macros {
    set name  [$inst getName]
    set box   [$inst getBBox]
    set side  [pin_side $inst]
    set halo  [expr {round($macro_halo * $dbu)}]
    set wide  [expr {round($macro_pin_halo * $dbu)}]
    set left   [expr {[$box xMin] - ($side eq "west" ? $wide : $halo)}]
    set right  [expr {[$box xMax] + ($side eq "east" ? $wide : $halo)}]
    set bottom [expr {[$box yMin] - $halo}]
    set top    [expr {[$box yMax] + $halo}]

    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $left $bottom $right $top]} {
            lappend halo_faults "row [$row getName] inside the keep-out of $name"
        }
    }
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
        if {[overlaps [$cell getBBox] $left $bottom $right $top]} {
            lappend halo_faults "[$cell getName] inside the keep-out of $name"
        }
    }

    # The pin edge faces rows of logic, never the die edge.
    set edge [expr {$side eq "east" ? $right : $left}]
    set reach [expr {round(($macro_pin_halo + 5.0) * $dbu)}]
    set front [expr {$side eq "east" ? [list $edge [$box yMin] [expr {$edge + $reach}] [$box yMax]] \
                                     : [list [expr {$edge - $reach}] [$box yMin] $edge [$box yMax]]}]
    set rows 0
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] {*}$front]} {
            incr rows
        }
    }
    if {$rows == 0} {
        lappend facing_faults "$name faces $side with no logic before its pins"
    }
    dict set orientation $name "[$inst getOrient] pins $side"
}
report "keep-outs" [expr {[llength $halo_faults] == 0}] \
    "[llength $macros] macros, halo $macro_halo um, pin edge $macro_pin_halo um [join [lrange $halo_faults 0 3] {; }]"

# The candidate memories face each other across their channel.
set cand [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} \
    [lmap inst $macros { if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue; set inst }]]
lassign $cand cand_west cand_east
set channel [microns [expr {[[$cand_east getBBox] xMin] - [[$cand_west getBBox] xMax]}]]
if {[pin_side $cand_west] ne "east" || [pin_side $cand_east] ne "west" || abs($channel - $cand_channel) > 0.5} {
    lappend facing_faults [format "candidate memories: pins %s and %s across %.2f um" \
        [pin_side $cand_west] [pin_side $cand_east] $channel]
}
report "macro orientation" [expr {[llength $facing_faults] == 0}] \
    "[join [lmap {name value} $orientation { string cat $name " " $value }] {, }] [join $facing_faults {; }]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc port_edge {bterm} {
    set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
    set die $::die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

set pin_faults {}
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr pin_count
    set edge [port_edge $bterm]
    if {[regexp {^(m_axis_|scan_out)} $name]} {
        set want east
    } else {
        set want west
    }
    if {$edge ne $want} {
        lappend pin_faults "$name on the $edge edge"
    }
}
set clock_box [[lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0] getBox]
set corner [microns [expr {[$clock_box xMin] - [$die xMin] + [$clock_box yMin] - [$die yMin]}]]
if {$corner > 5.0} {
    lappend pin_faults [format "clk %.1f um from the southwest corner" $corner]
}
report "pin sides" [expr {[llength $pin_faults] == 0}] \
    "$pin_count pins, streams in west and out east, clk at the southwest corner [join [lrange $pin_faults 0 5] {; }]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The next scan input on a net, or the scan output port, through the
# buffers and inverters that repair has put on the chain. A chain's last flop
# also drives functional outputs, so only scan_out ports end a chain. Up to
# 12 levels: in release 2.1 placement's repair put seven between a cost
# unit flop, whose output fans out to the lanes, and the next flop's SI.
# In release 3.1 it put a clock inverter cell (CKINVDC) on one.
proc chain_next {net {depth 12}} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list flop [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            return [list port $bterm]
        }
    }
    if {$depth == 0} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB|CKINVDC)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set found [chain_next [$output getNet] [expr {$depth - 1}]]
                if {$found ne ""} {
                    return $found
                }
            }
        }
    }
    return {}
}

set ::clock_of   [dict create]
set ::domains_of [dict create]
set chain_faults {}
set lengths {}
set on_chains 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set want [expr {$chain == $scan_apb_chain ? "apb_clk" : "clk"}]
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set last ""
    set reached ""
    while {$net ne "NULL" && $length <= $scan_max_length * 4} {
        lassign [chain_next $net] kind object
        if {$kind ne "flop"} {
            if {$kind eq "port"} {
                set reached [$object getName]
            }
            break
        }
        incr length
        set domain [clock_source [[$object findITerm CLK] getNet]]
        if {$domain ne $want} {
            lappend chain_faults "chain $chain holds [$object getName] on $domain"
        }
        set last $object
        set net [[$object findITerm QN] getNet]
    }
    if {$reached ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends at '$reached', not scan_out\[$chain\]"
    }
    if {$length == 0 || $length > $scan_max_length} {
        lappend chain_faults "chain $chain has $length flops"
    }
    if {$last ne "" && [captures_crossing $last $want]} {
        lappend chain_faults "chain $chain ends on [$last getName], which captures a crossing"
    }
    lappend lengths $length
    incr on_chains $length
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr scan_flops }
    if {[string match DFFHQ* $master]} { incr plain_flops }
}
if {$on_chains != $scan_flops || $plain_flops > 0} {
    lappend chain_faults "$on_chains of $scan_flops scan flops on chains, $plain_flops plain flops left"
}
report "scan chains" [expr {[llength $chain_faults] == 0}] \
    "$scan_chains chains, lengths [join $lengths { }], at most $scan_max_length, chain $scan_apb_chain on apb_clk [join [lrange $chain_faults 0 3] {; }]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set layer_faults {}
if {$top_layer ne "M7" || [$block getMaxRoutingLayer] != $top_level || [$block getMaxLayerForClock] != $top_level} {
    lappend layer_faults "top layers: setting $top_layer, signals [$block getMaxRoutingLayer], clocks [$block getMaxLayerForClock]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend layer_faults "[$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
report "routing layers" [expr {[llength $layer_faults] == 0}] \
    "signals and clocks up to $top_layer [join [lrange $layer_faults 0 3] {; }]"

if {$failed > 0} {
    error "check_floorplan: $failed checks failed"
}
