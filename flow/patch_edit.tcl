# ============================================================================
# patch_edit.tcl  Release 1.1 cones, scan, clocks and spares on 1.0
# ============================================================================

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/patch_settings.tcl
set_thread_count $::env(FLOW_THREADS)

read_corner_views
read_db $base_dir/final/mvr.odb
read_corner_timing

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# The 1.0 database as it stands
# ----------------------------------------------------------------------------

set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

set base_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set base_nets [$net getName] [net_pins $net]
    }
}

# ----------------------------------------------------------------------------
# Edit procedures of the generated patch
# ----------------------------------------------------------------------------

set patch_cells    {}
set new_registers  {}
set patch_nets     [dict create]
set leaf_buffers   [dict create]
set clock_requests {}
set freed_nets     {}

# Clock and scan nets of the 1.0 tree are dont_touch, which the edit keeps.
proc connect_held {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

proc disconnect_held {iterm} {
    set net [$iterm getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
}

# New registers take the scan twin of their flop at once.
proc patch_cell {name master} {
    set scan [regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]
    if {$scan} {
        set master SDFHx${drive}_ASAP7_75t_$vt
    }
    set found [$::db findMaster $master]
    if {$found eq "NULL"} {
        error "patch: no master $master"
    }
    set inst [odb::dbInst_create $::block $found [db_name $name]]
    if {$inst eq "NULL"} {
        error "patch: cell $name exists"
    }
    lappend ::patch_cells $inst
    if {$scan} {
        lappend ::new_registers $inst
    }
}

# Database names escape the brackets of flattened names.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc patch_net {name} {
    if {![dict exists $::patch_nets $name]} {
        set net [odb::dbNet_create $::block patch_net_[dict size $::patch_nets]]
        dict set ::patch_nets $name $net
    }
    dict get $::patch_nets $name
}

proc patch_connect {cell pin net} {
    set inst [$::block findInst [db_name $cell]]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "patch: $cell has no pin $pin"
    }
    connect_held $iterm $net
}

# A register's output in the 1.0 database. Where the patch asks for it, the
# new loads hang behind one buffer of their own, so that the register's 1.0
# paths see no more load.
proc patch_leaf {cell pin through} {
    set inst [$::block findInst [db_name $cell]]
    if {$inst eq "NULL"} {
        error "patch: no register $cell in the 1.0 database"
    }
    set net [[$inst findITerm $pin] getNet]
    if {!$through} {
        return $net
    }
    if {![dict exists $::leaf_buffers $net]} {
        set name patch_leaf_buffer_[dict size $::leaf_buffers]
        set buffer [odb::dbInst_create $::block [$::db findMaster $::leaf_buffer_master] $name]
        lappend ::patch_cells $buffer
        set output [odb::dbNet_create $::block ${name}_out]
        connect_held [$buffer findITerm A] $net
        [$buffer findITerm Y] connect $output
        dict set ::leaf_buffers $net $output
    }
    dict get $::leaf_buffers $net
}

# An input port's signal after its port buffer, which keeps the port's own net
proc patch_port {name} {
    set net [[$::block findBTerm $name] getNet]
    set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : ""}
    }] ""]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            return [[$buffer findITerm Y] getNet]
        }
    }
    return $net
}

proc patch_constant {value} {
    set name patch_tie_$value
    if {![dict exists $::patch_nets $name]} {
        set master [expr {$value ? $::tie_high_master : $::tie_low_master}]
        set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
        lappend ::patch_cells $inst
        set net [odb::dbNet_create $::block ${name}_net]
        [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
        dict set ::patch_nets $name $net
    }
    dict get $::patch_nets $name
}

proc patch_clock {cell pin source} {
    lappend ::clock_requests [list $cell $pin $source]
}

proc patch_reconnect {cell pin net} {
    set iterm [[$::block findInst [db_name $cell]] findITerm $pin]
    set old [$iterm getNet]
    disconnect_held $iterm
    connect_held $iterm $net
    lappend ::freed_nets $old
}

source $patch_tcl
puts "patch: [llength $patch_cells] cells, [dict size $patch_nets] nets, [llength $freed_nets] inputs moved"

# ----------------------------------------------------------------------------
# Gates left without loads
# ----------------------------------------------------------------------------

# A 1.0 gate whose outputs no longer reach a pin goes, and so do the gates
# that fed only it.
proc loaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed_cells {}
set dead_nets [lsort -unique [lmap net $freed_nets { $net getName }]]
while {[llength $dead_nets] > 0} {
    set net [$block findNet [lindex $dead_nets 0]]
    set dead_nets [lrange $dead_nets 1 end]
    if {$net eq "NULL" || [loaded $net]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set live 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loaded [$iterm getNet]]} {
                set live 1
            }
        }
        if {$live || [$inst isDoNotTouch] || [[$inst getMaster] isSequential]} continue
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL"} {
                lappend dead_nets [$input getName]
            }
        }
        lappend removed_cells [$inst getName]
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "patch: [llength $removed_cells] 1.0 cells without loads removed"


# ----------------------------------------------------------------------------
# First places of the new cells
# ----------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each new cell goes to the mean of the placed cells that its nets join,
# the new ones included once they have a place.
set seeded [dict create]
for {set round 0} {$round < $seed_rounds} {incr round} {
    foreach inst $patch_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                if {![$peer isPlaced] && ![dict exists $seeded [$peer getName]]} continue
                lassign [centre $peer] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        dict set seeded [$inst getName] 1
    }
}
foreach inst $patch_cells {
    if {![dict exists $seeded [$inst getName]]} {
        error "patch: [$inst getName] joins no placed cell"
    }
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# The port or clock gate output at the root of a clock net, through the
# tree's buffers
proc clock_root {net} {
    if {[dict exists $::clock_roots $net]} {
        return [dict get $::clock_roots $net]
    }
    set root ""
    foreach bterm [$net getBTerms] {
        set root [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$root eq "" && $driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set root [string map {\\ ""} [$inst getName]]/[[$driver getMTerm] getName]
        } elseif {[string match BUF* $master]} {
            set root [clock_root [[$inst findITerm A] getNet]]
        }
    }
    dict set ::clock_roots $net $root
    return $root
}

# 1.0 flops by the root of their clock
set clock_roots [dict create]
set sinks_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $base_cells [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    dict lappend sinks_of [clock_root $net] $inst
}

# A new flop takes the clock net of the nearest 1.0 flop on its root, which
# is a leaf net of the tree, and each leaf takes only a few new flops so
# that its slew and delay barely move. The trunk and the other leaves stay
# as they are.
set clock_leaves [dict create]
foreach request $clock_requests {
    lassign $request cell pin source
    if {![dict exists $sinks_of $source]} {
        error "patch: no 1.0 flop is clocked from $source"
    }
    set inst [$block findInst [db_name $cell]]
    lassign [$inst getLocation] x y
    set ranked [lsort -integer -index 1 [lmap sink [dict get $sinks_of $source] {
        lassign [$sink getLocation] sx sy
        list $sink [expr {abs($sx - $x) + abs($sy - $y)}]
    }]]
    set net ""
    foreach item $ranked {
        set candidate [[[lindex $item 0] findITerm CLK] getNet]
        set name [$candidate getName]
        if {![dict exists $clock_leaves $name] || [dict get $clock_leaves $name] < $clock_leaf_new_max} {
            set net $candidate
            break
        }
    }
    if {$net eq ""} {
        error "patch: every leaf of $source is full"
    }
    connect_held [$inst findITerm $pin] $net
    dict incr clock_leaves [$net getName]
}
puts "patch: [llength $clock_requests] clock pins on [dict size $clock_leaves] leaf nets of the tree"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The next scan input that a net reaches, through the hold buffers of the
# chain
proc next_scan_input {net depth} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    if {$depth == 0} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set found [next_scan_input $output [expr {$depth - 1}]]
        if {$found ne ""} {
            return $found
        }
    }
    return ""
}

# Flops of each chain in order, from its scan input port
proc trace_chains {} {
    set chains [dict create]
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set bterm [$::block findBTerm scan_in\[$chain\]]
        set net [$bterm getNet]
        set members {}
        while {1} {
            set found [next_scan_input $net 6]
            if {$found eq ""} break
            set inst [$found getInst]
            lappend members $inst
            set net [[$inst findITerm QN] getNet]
        }
        if {[llength $members] == 0} {
            error "patch: chain $chain has no flop after its scan input"
        }
        dict set chains $chain $members
    }
    return $chains
}

set chains [trace_chains]
set chain_of [dict create]
set chain_domain [dict create]
dict for {chain members} $chains {
    foreach inst $members {
        dict set chain_of [$inst getName] $chain
    }
    dict set chain_domain $chain [clock_root [[[lindex $members 0] findITerm CLK] getNet]]
}

# Each new flop counts for the chains of its clock's domain, the clock gates'
# outputs counting as clk.
proc domain_of {inst} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    expr {$root eq "apb_clk" ? "apb_clk" : "clk"}
}

set inserted [dict create]
foreach domain {clk apb_clk} {
    set flops [lsearch -all -inline -exact -index 1 [lmap inst $new_registers { list $inst [domain_of $inst] }] $domain]
    set flops [lmap item $flops { lindex $item 0 }]
    if {[llength $flops] == 0} continue

    # Quotas: each flop goes to the shortest chain of the domain.
    set lengths [dict create]
    dict for {chain members} $chains {
        set root [dict get $chain_domain $chain]
        if {($root eq "apb_clk") == ($domain eq "apb_clk")} {
            dict set lengths $chain [llength $members]
        }
    }
    set quota [dict create]
    foreach inst $flops {
        set shortest [lindex [lsort -integer -stride 2 -index 1 $lengths] 0]
        dict incr lengths $shortest
        dict incr quota $shortest
    }

    # The nearest pairs of flop and chain first
    set pairs {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        dict for {chain count} $quota {
            set nearest 1e12
            foreach member [dict get $chains $chain] {
                lassign [$member getLocation] mx my
                set nearest [expr {min($nearest, abs($mx - $x) + abs($my - $y))}]
            }
            lappend pairs [list $inst $chain $nearest]
        }
    }
    set groups [dict create]
    set placed [dict create]
    foreach pair [lsort -real -index 2 $pairs] {
        lassign $pair inst chain distance
        if {[dict exists $placed $inst] || [dict get $quota $chain] == 0} continue
        dict set placed $inst 1
        dict incr quota $chain -1
        dict lappend groups $chain $inst
    }

    # Each group goes in as one run, west to east, ahead of the chain's flop
    # nearest to the group's middle.
    dict for {chain group} $groups {
        set xs [lmap inst $group { lindex [$inst getLocation] 0 }]
        set ys [lmap inst $group { lindex [$inst getLocation] 1 }]
        set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set members [dict get $chains $chain]
        set best ""
        set best_distance 1e12
        foreach member [lrange $members 1 end] {
            lassign [$member getLocation] mx my
            set distance [expr {abs($mx - $cx) + abs($my - $cy)}]
            if {$distance < $best_distance} {
                set best $member
                set best_distance $distance
            }
        }
        set group [lmap item [lsort -integer -index 1 [lmap inst $group {
            list $inst [lindex [$inst getLocation] 0]
        }]] { lindex $item 0 }]

        set scan_input [$best findITerm SI]
        set net [$scan_input getNet]

        # The group's scan enables hang on a buffer of their own, so that
        # the 1.0 scan_en branch gains one load and keeps its slew.
        set name patch_scan_en_buffer_$chain
        set buffer [odb::dbInst_create $block [$db findMaster $leaf_buffer_master] $name]
        lappend patch_cells $buffer
        set enable [odb::dbNet_create $block ${name}_out]
        connect_held [$buffer findITerm A] [[$best findITerm SE] getNet]
        [$buffer findITerm Y] connect $enable
        $buffer setLocation [expr {round($cx)}] [expr {round($cy)}]
        $buffer setPlacementStatus PLACED

        disconnect_held $scan_input
        foreach inst $group {
            connect_held [$inst findITerm SI] $net
            connect_held [$inst findITerm SE] $enable
            set net [[$inst findITerm QN] getNet]
        }
        connect_held $scan_input $net
        dict set inserted $chain [llength $group]
    }
}

# The chains again, as the scan check reads them
set chains [trace_chains]
set report [open $build_dir/scan_chains.rpt w]
dict for {chain members} $chains {
    set domain [expr {[dict get $chain_domain $chain] eq "apb_clk" ? "apb_clk" : "clk"}]
    puts $report [format "chain %2d  domain %-7s  flops %4d  first %s  last %s" \
        $chain $domain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
set total 0
dict for {chain count} $inserted {
    incr total $count
}
if {$total != [llength $new_registers]} {
    error "patch: $total of [llength $new_registers] new flops are in chains"
}
puts "patch: chains gain [join [lmap {chain count} $inserted { string cat $chain: $count }] {, }]"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Keep-outs: every macro with its halo, and the candidate memories' channel
# over the memories' height, whose routing is the fullest
set keep_outs {}
set memories {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set margin [expr {round($spare_macro_margin * $dbu)}]
    lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        lappend memories $box
    }
}
lassign $memories west east
if {[$west xMin] > [$east xMin]} {
    lassign [list $east $west] west east
}
lappend keep_outs [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]

proc kept_out {x y} {
    foreach box $::keep_outs {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

set pitch [expr {round($spare_pitch * $dbu)}]
set spare_cells {}
set cluster 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        if {[kept_out $x $y]} continue
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${cluster}_tie]
        set low [odb::dbNet_create $block spare_${cluster}_low]
        [$tie findITerm L] connect $low
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend spare_cells $tie
        set index 0
        foreach master $spare_cluster {
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_$index]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend spare_cells $inst
            incr index
        }
        incr cluster
    }
}
foreach inst $spare_cells {
    $inst setDoNotTouch 1
}
puts "patch: $cluster spare clusters, [llength $spare_cells] cells"

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------

# Fillers make way, and every 1.0 cell is locked while the new ones are
# legalized in the free sites near their first places. The 1.0 fillers are
# listed, so that finishing puts back each one that no new cell overlaps.
set file [open $build_dir/patch_fillers.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        puts $file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
close $file
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement

# A new cell's M2 obstruction (the flops have them) must not lie under a
# 1.0 wire that the patch route keeps (the clock tree's, and those of nets
# with many pins), nor may a spare cell. A cell that does is moved and
# legalized alone.
set bin 1000
set keep_out [dict create]
set file [open $build_dir/patch_keepout.txt]
foreach line [split [string trim [read $file]] \n] {
    lassign $line x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            dict lappend keep_out $bx,$by [list $x0 $y0 $x1 $y1]
        }
    }
}
close $file

# The M2 obstructions of a placed cell, in the design's coordinates
proc m2_boxes {inst} {
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] ox oy
    set orient [$inst getOrient]
    set boxes {}
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] ne "M2"} continue
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        if {$orient in {MX R180}} {
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        if {$orient in {MY R180}} {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        lappend boxes [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]]
    }
    return $boxes
}

# A spare cell can stand anywhere near its cluster's point, so the whole of
# it keeps clear of the clock wires, its pins too.
proc clear_boxes {inst} {
    if {[string match spare_* [$inst getName]]} {
        set box [$inst getBBox]
        return [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    return [m2_boxes $inst]
}

proc under_clock {inst} {
    foreach box [clear_boxes $inst] {
        lassign $box x0 y0 x1 y1
        for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
            for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
                if {![dict exists $::keep_out $bx,$by]} continue
                foreach other [dict get $::keep_out $bx,$by] {
                    lassign $other a b c d
                    if {$x0 < $c && $a < $x1 && $y0 < $d && $b < $y1} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

set new_flops [lmap inst [concat $patch_cells $spare_cells] {
    expr {[llength [clear_boxes $inst]] > 0 ? $inst : [continue]}
}]
# Each clashing flop is tried at offsets from its first legal place that
# grow ring by ring, 0.54 um a step along its row and one row a step across.
set offsets {}
for {set ring 1} {$ring <= 12} {incr ring} {
    foreach {dx dy} [list $ring 0 -$ring 0 0 $ring 0 -$ring $ring $ring -$ring $ring $ring -$ring -$ring -$ring] {
        lappend offsets [list [expr {$dx * 540}] [expr {$dy * 270}]]
    }
}
set origin [dict create]
foreach inst $new_flops {
    dict set origin $inst [$inst getLocation]
}
set flops_moved 0
set clashing [lmap inst $new_flops { expr {[under_clock $inst] ? $inst : [continue]} }]
foreach offset $offsets {
    if {[llength $clashing] == 0} break
    set others {}
    foreach inst [concat $patch_cells $spare_cells] {
        if {[lsearch -exact $clashing $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend others $inst
        }
    }
    lassign $offset dx dy
    foreach inst $clashing {
        lassign [dict get $origin $inst] x y
        $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
        incr flops_moved
    }
    detailed_placement
    foreach inst $others {
        $inst setPlacementStatus PLACED
    }
    set clashing [lmap inst $new_flops { expr {[under_clock $inst] ? $inst : [continue]} }]
}
if {[llength $clashing] > 0} {
    error "patch: [llength $clashing] new flops lie under 1.0 clock wires, such as [[lindex $clashing 0] getName]"
}
puts "patch: [llength $new_flops] new cells with M2 obstructions and spare cells clear of 1.0 clock wires after $flops_moved moves"

foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

# Nets whose pins changed, new ones included, are the nets that the patch
# routes. Every other net keeps its 1.0 wiring.
set routed_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $base_nets $name] || [dict get $base_nets $name] ne [net_pins $net]} {
        lappend routed_nets $name
    }
}
set file [open $build_dir/patch_nets.txt w]
puts $file [join [lsort $routed_nets] \n]
close $file

set file [open $build_dir/patch_cells.txt w]
puts $file [join [lsort [lmap inst [concat $patch_cells $spare_cells] { $inst getName }]] \n]
close $file

write_db  $build_dir/patch_edit.odb
write_def $build_dir/patch_edit.def

set summary [open $build_dir/patch_edit.rpt w]
puts $summary [format "%-24s %d" patch_cells [llength $patch_cells]]
puts $summary [format "%-24s %d" new_registers [llength $new_registers]]
puts $summary [format "%-24s %d" leaf_buffers [dict size $leaf_buffers]]
puts $summary [format "%-24s %d" inputs_moved [llength $freed_nets]]
puts $summary [format "%-24s %d" cells_removed [llength $removed_cells]]
puts $summary [format "%-24s %d" clock_leaf_nets [dict size $clock_leaves]]
puts $summary [format "%-24s %d" spare_clusters $cluster]
puts $summary [format "%-24s %d" spare_cells [llength $spare_cells]]
puts $summary [format "%-24s %d" patch_nets [llength $routed_nets]]
foreach name $removed_cells {
    puts $summary "removed $name"
}
close $summary
