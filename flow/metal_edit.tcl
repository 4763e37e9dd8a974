# ============================================================================
# metal_edit.tcl  Release 1.2 spare connections on the 1.1 database
# ============================================================================

source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count $::env(FLOW_THREADS)

read_db $::env(METAL_BASE)/final/mvr.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set connections {}
set moves       {}
set stream [open $::env(METAL_MAP)]
foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[lindex $line 0] eq "move"} {
        lappend moves [lrange $line 1 2]
    } elseif {[llength $line] == 3} {
        lappend connections $line
    } else {
        error "metal_edit: unread line in the mapping: $line"
    }
}
close $stream

# ----------------------------------------------------------------------------
# Nets by register
# ----------------------------------------------------------------------------

proc register_output {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "metal_edit: register $name is not in the layout"
    }
    return [[$inst findITerm QN] getNet]
}

# The true net of a count bit is the output of the one inverter on its QN net.
proc true_net {qn} {
    set found {}
    foreach iterm [$qn getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match INV* [$master getName]]} {
            lappend found [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    if {[llength $found] != 1} {
        error "metal_edit: [$qn getName] has [llength $found] inverters, not one"
    }
    return [lindex $found 0]
}

set new_nets [dict create]

proc map_net {symbol cluster} {
    if {[regexp {^count_qn\[([0-7])\]$} $symbol -> bit]} {
        return [register_output [format {u_stream_in.errors[%d]$_DFF_P_} $bit]]
    }
    if {[regexp {^count\[([0-7])\]$} $symbol -> bit]} {
        return [true_net [register_output [format {u_stream_in.errors[%d]$_DFF_P_} $bit]]]
    }
    if {[regexp {^increment_qn\[([01])\]$} $symbol -> bit]} {
        return [register_output [format {u_stream_in.error_increment[%d]$_SDFF_PP0_} $bit]]
    }
    if {$symbol eq "tie"} {
        return [$::block findNet spare_${cluster}_low]
    }
    set net [$::block findNet $symbol]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $symbol]
        $net setSigType SIGNAL
        dict set ::new_nets $symbol 1
    } elseif {![dict exists $::new_nets $symbol]} {
        error "metal_edit: new net $symbol already exists in 1.1"
    }
    return $net
}

# ----------------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------------

# The spares are dont_touch in the 1.1 database, and a dont_touch cell's pins
# cannot be connected, so the used spares lose it and no other cell does.
set used [dict create]
foreach entry $connections {
    lassign $entry name pin symbol
    if {![regexp {^spare_([0-9]+)_[0-8]$} $name -> cluster]} {
        error "metal_edit: $name is not a spare gate"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "metal_edit: spare $name is not in the layout"
    }
    dict set used $name $cluster
}
set touched_before [lsort [lmap inst [$block getInsts] {
    expr {[$inst isDoNotTouch] ? [continue] : [$inst getName]}
}]]
foreach name [dict keys $used] {
    [$block findInst $name] setDoNotTouch 0
}
puts "metal_edit: dont_touch cleared on [dict size $used] spare cells: [lsort -dictionary [dict keys $used]]"

# ----------------------------------------------------------------------------
# Loads that move to the gated nets
# ----------------------------------------------------------------------------

set roles [dict create]
proc add_role {net role} {
    dict set ::roles [$net getName] $role 1
}

# The adder's gates are 1.0 cells and dont_touch. Each loses it only while
# its input moves, and keeps it in the edited database.
set moved {}
foreach entry $moves {
    lassign $entry from to
    set old [map_net $from 0]
    set new [map_net $to 0]
    set count 0
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} {
            continue
        }
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $new
        $inst setDoNotTouch $held
        lappend moved [list [$old getName] [$inst getName] [[$iterm getMTerm] getName] [$new getName]]
        incr count
    }
    if {$count == 0} {
        error "metal_edit: $from has no load to move"
    }
    add_role $old cut
    puts "metal_edit: $count loads of [$old getName] ($from) moved to [$new getName]"
}

# ----------------------------------------------------------------------------
# Spare pins
# ----------------------------------------------------------------------------

set detached {}
foreach entry $connections {
    lassign $entry name pin symbol
    set cluster [dict get $used $name]
    set inst  [$block findInst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal_edit: $name has no pin $pin"
    }
    set net [map_net $symbol $cluster]
    set tie [$block findNet spare_${cluster}_low]
    set current [$iterm getNet]
    if {$symbol eq "tie"} {
        if {$current ne $tie} {
            error "metal_edit: $name/$pin is not on spare_${cluster}_low"
        }
        continue
    }
    if {[$iterm isOutputSignal]} {
        if {$current ne "NULL"} {
            error "metal_edit: output $name/$pin already drives [$current getName]"
        }
    } else {
        if {$current ne $tie} {
            error "metal_edit: input $name/$pin is not on spare_${cluster}_low"
        }
        $iterm disconnect
        lappend detached [list [$tie getName] $name $pin]
        add_role $tie tie
    }
    $iterm connect $net
    if {[dict exists $new_nets [$net getName]]} {
        add_role $net new
    } else {
        add_role $net tapped
    }
}

set touched_after [lsort [lmap inst [$block getInsts] {
    expr {[$inst isDoNotTouch] ? [continue] : [$inst getName]}
}]]
set cleared [lsort -dictionary [dict keys $used]]
if {$touched_after ne [lsort [concat $touched_before $cleared]]} {
    error "metal_edit: dont_touch changed on a cell that is not a used spare"
}

# ----------------------------------------------------------------------------
# Every net keeps one driver
# ----------------------------------------------------------------------------

foreach name [dict keys $roles] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads == 0} {
        error "metal_edit: $name has $drivers drivers and $loads loads"
    }
}

# ----------------------------------------------------------------------------
# Files for the route stage
# ----------------------------------------------------------------------------

set file [open $build_dir/metal_nets.txt w]
foreach name [lsort -dictionary [dict keys $roles]] {
    foreach role [dict keys [dict get $roles $name]] {
        puts $file "$role $name"
    }
}
close $file

# Pin shapes of every change net, marked as kept from 1.1 or added, and of
# the pins that left a net, in DEF units
set added [dict create]
foreach entry $connections {
    lassign $entry name pin symbol
    if {$symbol ne "tie"} {
        dict set added $name/$pin 1
    }
}
foreach entry $moved {
    lassign $entry old inst pin new
    dict set added $inst/$pin 1
}
proc pin_shapes {file kind net iterm} {
    foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        puts $file [join [list $kind $net [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$layer getName] \
            [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    }
}

set file [open $build_dir/metal_pins.txt w]
foreach name [lsort -dictionary [dict keys $roles]] {
    foreach iterm [[$block findNet $name] getITerms] {
        set kind [expr {[dict exists $added [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] ? "added" : "pin"}]
        pin_shapes $file $kind $name $iterm
    }
}
foreach entry $moved {
    lassign $entry old inst pin new
    pin_shapes $file left $old [[$block findInst $inst] findITerm $pin]
}
foreach entry $detached {
    lassign $entry old inst pin
    pin_shapes $file left $old [[$block findInst $inst] findITerm $pin]
}
close $file

set file [open $build_dir/metal_spares.txt w]
puts $file [join $cleared \n]
close $file

write_db  $build_dir/metal_edit.odb
write_def $build_dir/metal_edit.def
puts "metal_edit: [dict size $roles] nets changed, [dict size $new_nets] new, [llength $moved] loads moved, [llength $detached] spare inputs off their tie nets"
