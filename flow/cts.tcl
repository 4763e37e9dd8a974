# ============================================================================
# cts.tcl  Clock trunk, clock trees and timing repair of mvr
# ============================================================================

source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count $::env(FLOW_THREADS)

read_corner_views
read_db $build_dir/place.odb
read_timing
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Memory clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would balance the memories on a macro tree of their own.
# Their clock pins leave the net now and join the register tree once it
# stands, each no later than the registers that feed the memory. A memory
# whose clock comes through its own clock gate keeps it, and the gate's
# clock pin leaves the net in its place.
set memories {}
set memory_gates [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    set gate ""
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq ""} {
        $clock_pin disconnect
    } else {
        [$gate findITerm CLK] disconnect
        dict set memory_gates [$inst getName] $gate
    }
    lappend memories $inst
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Every register of the core clock but a few sits behind one of the RTL's
# clock gates (ICGx1, RVT). A release that sets clock_gate_master gives them
# that cell of the same function, before the tree is built and balanced, so
# that the tree reaches the registers earlier by the difference (the
# specification, section 14.5). No other release sets it.
if {[info exists clock_gate_master]} {
    set gate_master [[ord::get_db] findMaster $clock_gate_master]
    if {$gate_master eq "NULL"} {
        error "cts: no cell $clock_gate_master for the clock gates"
    }
    set swapped 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $gate_master
        $inst setDoNotTouch $held
        incr swapped
    }
    if {$swapped == 0} {
        error "cts: no ICGx1_ASAP7_75t_R clock gate to give $clock_gate_master"
    }
    puts "cts: $swapped clock gates now $clock_gate_master"
}

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------

# The root stands at the centre of the lanes' registers.
set lane_x 0.0
set lane_y 0.0
set lane_count 0
foreach inst [$block getInsts] {
    if {![string match g_lane* [$inst getName]]} continue
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set lane_x [expr {$lane_x + $x}]
    set lane_y [expr {$lane_y + $y}]
    incr lane_count
}
if {$lane_count == 0} {
    error "cts: no lane registers to centre the clock root on"
}
set root_x [expr {$lane_x / $lane_count / $dbu}]
set root_y [expr {$lane_y / $lane_count / $dbu}]

# Whether a point lies in a row, clear of the macros and their halos
proc in_rows {x y} {
    set x [expr {round($x * $::dbu)}]
    set y [expr {round($y * $::dbu)}]
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}

# The trunk runs east along the south edge from the clock pin and then north
# to the root, with a buffer at most trunk_step from the last. A buffer that
# would fall on a macro or its halo moves on along the path to the next row.
set clock_port [$block findBTerm clk]
set pin_box    [[lindex [$clock_port getBPins] 0] getBBox]
set start_x    [expr {[$pin_box xMax] / double($dbu)}]
set start_y    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]

proc trunk_point {distance} {
    set along [expr {$::root_x - $::start_x}]
    if {$distance <= $along} {
        return [list [expr {$::start_x + $distance}] $::start_y]
    }
    list $::root_x [expr {min($::root_y, $::start_y + $distance - $along)}]
}

set trunk_length [expr {$root_x - $start_x + $root_y - $start_y}]
set trunk_points {}
set distance 0.0
while {1} {
    lassign [trunk_point $distance] x y
    while {![in_rows $x $y] && $distance < $trunk_length} {
        set distance [expr {$distance + 0.5}]
        lassign [trunk_point $distance] x y
    }
    lappend trunk_points [list $x $y]
    if {$distance >= $trunk_length} break
    set distance [expr {min($distance + $trunk_step, $trunk_length)}]
}

# A grade that keeps an earlier release's clock arrival at the registers
# gets the given number of trunk buffers more, in series at the root.
if {[info exists trunk_match_buffers]} {
    for {set extra 0} {$extra < $trunk_match_buffers} {incr extra} {
        lappend trunk_points [lindex $trunk_points end]
    }
}

# The kit allows no double width on M6 and M7 (their width table jumps from
# 0.032 to 0.16 um, and wider wires need cut classes that the router does not
# build), so the trunk keeps the default width at twice the spacing.
create_ndr -name $trunk_rule -spacing [list $trunk_bottom:$trunk_top *2]

# Each buffer goes in behind the last one, so the chain runs from the pin to
# the root in the order of the points.
set trunk_cells {}
set sink_net [$clock_port getNet]
foreach point $trunk_points {
    set index [llength $trunk_cells]
    set buffer [insert_buffer \
        -net         [$sink_net getName] \
        -buffer_cell $trunk_buffer \
        -location    $point \
        -buffer_name clk_trunk_$index \
        -net_name    clk_trunk_$index]
    set cell [$block findInst [get_full_name $buffer]]
    lappend trunk_cells $cell
    set sink_net [[$cell findITerm Y] getNet]
}
set root_net $sink_net

# The net behind the last buffer is the root of the tree and stays free for
# the builder.
foreach cell $trunk_cells {
    set net [[$cell findITerm A] getNet]
    assign_ndr -ndr $trunk_rule -net [$net getName]
    set_dont_touch [get_nets [$net getName]]
    set_dont_touch [get_cells [$cell getName]]
}

# Clock nets above the register leaves, the trunk among them, route on the
# trunk layers.
set_routing_layers -clock $trunk_bottom-$trunk_top

detailed_placement

puts [format "cts: root at %.1f %.1f um, trunk of %d buffers over %.1f um" \
    $root_x $root_y [llength $trunk_cells] $trunk_length]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

set_wire_rc -clock -layer $tree_wire_layer

# The builder starts below the trunk, which dont_touch keeps as it is, and
# balances the gated branches against the free ones.
clock_tree_synthesis \
    -buf_list      $tree_buffers \
    -root_buf      $tree_root_buffer \
    -max_skew      $tree_max_skew \
    -max_sink_slew $tree_sink_slew

# Where the builder put its root buffer alone behind the trunk, away from
# the trunk's end towards the middle of its branches, the trunk's last
# buffer drives nothing but the wire to it, two buffers in series. A
# release that sets trunk_last_out takes that trunk buffer out, so that the
# trunk's buffer before it drives the root buffer, and leaves the tree
# below as built. The memories' taps come after (specification, section
# 15.4). No other release sets it.
set root_on_trunk 0
if {[info exists trunk_last_out] && $trunk_last_out} {
    set root_loads {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend root_loads $iterm
        }
    }
    set lone [[lindex $root_loads 0] getInst]
    if {[llength $root_loads] != 1 || ![string match BUF* [[$lone getMaster] getName]]} {
        error "cts: no lone root buffer behind the trunk ([llength $root_loads] loads on [$root_net getName])"
    }
    set last      [lindex $trunk_cells end]
    set last_name [$last getName]
    set feed      [[$last findITerm A] getNet]
    $feed setDoNotTouch 0
    $last setDoNotTouch 0
    [$lone findITerm A] disconnect
    [$lone findITerm A] connect $feed
    odb::dbInst_destroy $last
    odb::dbNet_destroy $root_net

    # The trunk net that fed it is now the root net, free as that net was.
    # Its pins lie along the trunk, so a memory reaches it only by climbing.
    # The root buffer takes the last buffer's place in the trunk's chain.
    set trunk_cells [lreplace $trunk_cells end end $lone]
    set root_on_trunk 1
    set root_net $feed
    puts "cts: trunk buffer $last_name taken out, [$lone getName] on [$feed getName]"
}

# A clock of a few registers may be left without a tree.
set apb_net [[$block findBTerm apb_clk] getNet]
set direct 0
foreach iterm [$apb_net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr direct
    }
}
if {$direct > 0} {
    insert_buffer -net [$apb_net getName] -buffer_cell $lone_clock_buffer \
        -buffer_name apb_clk_root -net_name apb_clk_root
    puts "cts: apb_clk had no tree, $direct sinks now behind one buffer"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set sink_report $build_dir/cts_sinks.rpt
file delete $sink_report
report_sinks $sink_report "tree built"

# ----------------------------------------------------------------------------
# Memory clock pins on the tree
# ----------------------------------------------------------------------------

# Nets of the ungated tree below the root, each with the net that feeds it
set tree_parent [dict create [$root_net getName] ""]
set pending [list $root_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set next [[$inst findITerm Y] getNet]
        if {$next eq "NULL" || [dict exists $tree_parent [$next getName]]} continue
        dict set tree_parent [$next getName] [$net getName]
        lappend pending $next
    }
}

# Each memory gets two buffers of its own: one beside its clock pin, and one
# on the tree that drives the wire between them, so that neither the tree
# nor that wire carries the memory's heavy clock pin. The tree buffer joins
# the tree net with the pin nearest the memory's clock pin and climbs towards
# the root until the memory's clock comes no later than that of the earliest
# register that feeds it, at every corner.
proc place_cell {inst x y} {
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

proc nearest_pin {net x y} {
    set nearest Inf
    set place {}
    foreach iterm [$net getITerms] {
        lassign [pin_location $iterm] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set place [list $pin_x $pin_y]
        }
    }
    list $nearest {*}$place
}

# Lead of a memory's clock over its earliest feeder at each corner
proc memory_lead {name earliest} {
    estimate_parasitics -placement
    dict map {scene time} $earliest { expr {$time - [clock_arrival [get_pins $name/clk] $scene]} }
}

set memory_report [open $build_dir/cts_memory_clocks.rpt w]
puts $memory_report "Lead of each memory's clock over its earliest feeder's, in ps"
puts $memory_report [format "%-22s %-34s %-20s %8s %8s" memory net tap {*}$corners]
foreach inst $memories {
    set name [$inst getName]
    set clock_pin [$inst findITerm clk]

    set feeders {}
    foreach pin [get_fanin -to [get_pins $name/*_in*] -startpoints_only] {
        if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
            lappend feeders $pin
        }
    }
    set earliest [dict create]
    foreach scene $corners {
        dict set earliest $scene [tcl::mathfunc::min {*}[lmap pin $feeders { clock_arrival $pin $scene }]]
    }

    lassign [pin_location $clock_pin] pin_x pin_y
    set nearest ""
    set nearest_distance Inf
    dict for {net_name parent} $tree_parent {
        if {$parent eq "" && $root_on_trunk} continue
        set distance [lindex [nearest_pin [$block findNet $net_name] $pin_x $pin_y] 0]
        if {$distance < $nearest_distance} {
            set nearest $net_name
            set nearest_distance $distance
        }
    }

    # The pin buffer stands just outside the pin-edge halo.
    set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_pin_buffer] ${name}_clk_pin]
    set buffer_width [expr {[[$pin_buffer getMaster] getWidth] / double($dbu)}]
    if {[$inst getOrient] in {MY R180}} {
        place_cell $pin_buffer [expr {$pin_x + $macro_pin_halo}] $pin_y
    } else {
        place_cell $pin_buffer [expr {$pin_x - $macro_pin_halo - $buffer_width}] $pin_y
    }
    set pin_net [odb::dbNet_create $block ${name}_clk]
    [$pin_buffer findITerm Y] connect $pin_net

    set tap_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_tap_buffer] ${name}_clk_tap]
    set tap_net [odb::dbNet_create $block ${name}_clk_feed]
    [$tap_buffer findITerm Y] connect $tap_net

    # A memory's own clock gate stands beside its pin buffer and drives it.
    if {[dict exists $memory_gates $name]} {
        set gate [dict get $memory_gates $name]
        set gate_width [expr {[[$gate getMaster] getWidth] / double($dbu)}]
        set gated_net [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $pin_net
        [$pin_buffer findITerm A] connect $gated_net
        [$gate findITerm CLK] connect $tap_net
        if {[$inst getOrient] in {MY R180}} {
            place_cell $gate [expr {$pin_x + $macro_pin_halo + $buffer_width}] $pin_y
        } else {
            place_cell $gate [expr {$pin_x - $macro_pin_halo - $buffer_width - $gate_width}] $pin_y
        }
    } else {
        $clock_pin connect $pin_net
        [$pin_buffer findITerm A] connect $tap_net
    }

    set net_name $nearest
    while {1} {
        set net [$block findNet $net_name]
        place_cell $tap_buffer {*}[lrange [nearest_pin $net $pin_x $pin_y] 1 2]
        [$tap_buffer findITerm A] connect $net
        set lead [memory_lead $name $earliest]
        set parent [dict get $tree_parent $net_name]
        if {[tcl::mathfunc::min {*}[dict values $lead]] >= 0 || $parent eq ""} break
        [$tap_buffer findITerm A] disconnect
        set net_name $parent
    }

    # A smaller tap buffer brings a memory that came out early closer to its
    # feeders, so that it adds less to the skew.
    foreach master $memory_tap_sizes {
        if {[tcl::mathfunc::min {*}[dict values $lead]] < 0} break
        set before [[$tap_buffer getMaster] getName]
        $tap_buffer swapMaster [[ord::get_db] findMaster $master]
        set trial [memory_lead $name $earliest]
        if {[tcl::mathfunc::min {*}[dict values $trial]] < 0} {
            $tap_buffer swapMaster [[ord::get_db] findMaster $before]
            break
        }
        set lead $trial
    }
    puts $memory_report [format "%-22s %-34s %-20s %8.1f %8.1f" $name $net_name [[$tap_buffer getMaster] getName] {*}[dict values $lead]]
    if {[tcl::mathfunc::min {*}[dict values $lead]] < 0} {
        close $memory_report
        error "cts: the clock of $name comes after its earliest feeder"
    }
}
close $memory_report

detailed_placement
estimate_parasitics -placement
report_sinks $sink_report "memories on the tree"

# Repair leaves the finished trees alone.
foreach port {clk apb_clk} {
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set_dont_touch [get_nets [$net getName]]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} continue
            set_dont_touch [get_cells [$inst getName]]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that it stands.
read_corner_timing
hold_port_nets
set_wire_rc -clock -layer $tree_wire_layer
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Trunk cells
# ----------------------------------------------------------------------------

# The trunk lies above the tree's root, so a slower cell on it moves every
# sink of the tree alike, the memories among them, and leaves skew, the
# memories' leads and every path between registers as they were. A release
# that brings its mean arrival to the reference this way gives trunk
# buffers, counted from the clock pin, cells of the same size and another
# threshold (trunk_cell_swaps: index and cell), once the tree and its repair
# stand (specification, section 14.5). No other release sets it.
if {[info exists trunk_cell_swaps]} {
    dict for {index master_name} $trunk_cell_swaps {
        set cell   [lindex $trunk_cells $index]
        set master [[ord::get_db] findMaster $master_name]
        if {$cell eq "" || $master eq "NULL"} {
            error "cts: no trunk buffer $index or no cell $master_name"
        }
        if {[$master getWidth] != [[$cell getMaster] getWidth]} {
            error "cts: $master_name is not the size of [[$cell getMaster] getName]"
        }
        set held [$cell isDoNotTouch]
        $cell setDoNotTouch 0
        $cell swapMaster $master
        $cell setDoNotTouch $held
        puts "cts: trunk buffer [$cell getName] now $master_name"
    }
}

# ----------------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_sinks $sink_report "after repair"

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/cts_hold.rpt

lassign [sink_spread clk ss] registers insertion skew memories memory_skew
set summary [open $build_dir/cts_summary.rpt w]
puts $summary [format "ss_insertion_ps         %.1f" $insertion]
puts $summary [format "ss_skew_ps              %.1f" $skew]
puts $summary [format "ss_skew_memories_ps     %.1f" $memory_skew]
foreach scene $corners {
    puts $summary [format "%-23s %.1f" ${scene}_setup_wns_ps  [worst_slack -max -scene $scene]]
    puts $summary [format "%-23s %.1f" ${scene}_setup_tns_ps  [total_negative_slack -max -scene $scene]]
    puts $summary [format "%-23s %.1f" ${scene}_hold_worst_ps [worst_slack -min -scene $scene]]
    puts $summary [format "%-23s %.1f" ${scene}_hold_tns_ps   [total_negative_slack -min -scene $scene]]
}
close $summary
report_design_area

# A tree over its budget is reported, and the flow goes on so that the
# routed design gives the final figures.
if {$insertion > $insertion_budget || $memory_skew > $skew_budget} {
    puts [format "cts: over budget at ss, insertion %.1f of %d ps, skew with memories %.1f of %d ps" \
        $insertion $insertion_budget $memory_skew $skew_budget]
}

write_db  $build_dir/cts.odb
write_def $build_dir/cts.def
