# ============================================================================
# picture.tcl  Picture of the memories, units and clock tree
# ============================================================================

set platform  $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Each memory is labelled with its wrapper's instance name at its centre.
set memories {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regsub {[./]u_ram$} [$inst getName] {} wrapper
    lappend memories [list $wrapper {*}[centre_of [$inst getBBox]]]
}
if {[llength $memories] != 7} {
    error "picture: [llength $memories] memories in the layout, 7 expected"
}

# ----------------------------------------------------------------------------
# Registers by unit
# ----------------------------------------------------------------------------

# Synthesis keeps hierarchical names on registers only, so a unit is shown by
# its registers. The highlight groups have fixed colours, given here for the
# legend.
set units {
    0 {g_lane*}                         #00ff00 lanes
    2 {u_belief.*}                      #00ffff u_belief
    3 {u_norm.*}                        #ff00ff u_norm
    6 {u_decide.*}                      #b000b0 u_decide
    7 {u_stream_in.* u_stream_out.*}    #4060ff u_stream_in/out
    5 {u_seq.* u_apb.* u_cdc.*}         #00a000 u_seq/u_apb
}

# With PICTURE_NEW, a file of cell names, the picture shows an ECO: those
# cells take u_norm's group and colour, and u_norm's registers are left out.
# PICTURE_NEW_NETS, a file of net names, adds the ECO's wiring to the group.
set new_cells {}
set new_nets  {}
if {[info exists ::env(PICTURE_NEW)]} {
    set file [open $::env(PICTURE_NEW)]
    set new_cells [split [string trim [read $file]] \n]
    close $file
    set title "release 1.1 cells"
    if {[info exists ::env(PICTURE_NEW_TITLE)]} {
        set title $::env(PICTURE_NEW_TITLE)
    }
    set units [lreplace $units 8 11 3 {} #ff00ff $title]
}
if {[info exists ::env(PICTURE_NEW_NETS)]} {
    set file [open $::env(PICTURE_NEW_NETS)]
    set new_nets [split [string trim [read $file]] \n]
    close $file
}
set trunk_group 1
set trunk_color #ffff00
set tree_group  4
set tree_color  #ff0000

proc unit_of {name} {
    foreach {group patterns color title} $::units {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $group
            }
        }
    }
    return ""
}

set unit_registers [dict create]
foreach inst [$block getInsts] {
    set group [unit_of [$inst getName]]
    if {$group ne ""} {
        dict lappend unit_registers $group [$inst getName]
    }
}
foreach name $new_cells {
    if {[$block findInst $name] eq "NULL"} {
        error "picture: no cell $name in the layout"
    }
    dict lappend unit_registers 3 $name
}
foreach {group patterns color title} $units {
    if {![dict exists $unit_registers $group]} {
        error "picture: no registers of $title"
    }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

proc is_buffer {inst} {
    regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

proc sinks {net} {
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm getInst
    }
}

proc driver {net} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
        return ""
    }
    $output getInst
}

# The trunk runs from the clk port through single buffers to the tree's root,
# the first net that fans out.
set trunk_nets  {}
set trunk_cells {}
set net [[$block findBTerm clk] getNet]
while {1} {
    set next [sinks $net]
    if {[llength $next] != 1 || ![is_buffer [lindex $next 0]]} break
    lappend trunk_nets  [$net getName]
    lappend trunk_cells [[lindex $next 0] getName]
    set net [[[lindex $next 0] findITerm Y] getNet]
}

# The tree below it is drawn down to the leaf buffers, with the feeds of the
# memory clock pins. Leaf nets and the trees behind the clock gates are left
# out, because at this scale they cover the whole core.
set tree_nets  {}
set tree_cells {}
set pending [list $net [[$block findBTerm apb_clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffers 0
    set memories_only 1
    foreach inst [sinks $net] {
        if {[is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
            incr buffers
            lappend pending [[$inst findITerm Y] getNet]
        }
        if {![[$inst getMaster] isBlock]} {
            set memories_only 0
        }
    }
    if {$buffers == 0 && !$memories_only} continue
    lappend tree_nets [$net getName]
    set cell [driver $net]
    if {$cell ne "" && [is_buffer $cell]} {
        lappend tree_cells [$cell getName]
    }
}

# Unrouted nets would show as fly lines, so only routed ones are drawn.
proc routed {names} {
    lmap name $names {
        if {[[$::block findNet $name] getWire] eq "NULL"} continue
        set name
    }
}
set trunk_nets [routed $trunk_nets]
set tree_nets  [routed $tree_nets]

# Labels at the clock pin and at the end of the trunk
set clock_pin [centre_of [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]]
if {[llength $trunk_cells]} {
    set trunk_end [centre_of [[$block findInst [lindex $trunk_cells end]] getBBox]]
}

puts [format "picture: trunk of %d buffers and %d routed nets, tree of %d routed nets above the leaves" \
    [llength $trunk_cells] [llength $trunk_nets] [llength $tree_nets]]

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

# The rows show as their M1 and M2 rails, the memories as their M4
# obstruction, and the straps above faintly. Signal routing is not drawn.
set die       [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top   [expr {[$die yMax] / double($dbu)}]

proc draw {} {
    gui::set_display_controls "*"                        visible false
    gui::set_display_controls "Layers/*"                 visible true
    gui::set_display_controls "Instances/*"              visible true
    gui::set_display_controls "Instances/StdCells/*"     visible false
    gui::set_display_controls "Instances/Physical/*"     visible false
    gui::set_display_controls "Nets/Power"               visible true
    gui::set_display_controls "Nets/Ground"              visible true
    gui::set_display_controls "Shape Types/*"            visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Detailed view"       visible true
    gui::set_display_controls "Misc/Labels"              visible true
    gui::set_display_controls "Misc/Scale bar"           visible true

    foreach layer {M1 M2 M3} {
        gui::set_display_controls "Layers/$layer" color "#38383880"
    }
    gui::set_display_controls "Layers/M4" color "#3a5a8a"
    foreach layer {M5 M6 M7 M8 M9} {
        gui::set_display_controls "Layers/$layer" color "#ffffff0c"
    }

    dict for {group names} $::unit_registers {
        foreach name $names {
            gui::highlight_inst $name $group
        }
    }
    foreach name $::new_nets {
        gui::highlight_net $name 3
    }
    foreach {group nets cells} [list $::tree_group $::tree_nets $::tree_cells $::trunk_group $::trunk_nets $::trunk_cells] {
        foreach name $nets {
            gui::highlight_net $name $group
        }
        foreach name $cells {
            gui::highlight_inst $name $group
        }
    }

    # A selected net is drawn with a wider pen than a highlighted one, which
    # sets the trunk apart from the tree. The selection colour is yellow.
    gui::set_display_controls "Misc/Highlight selected" visible true
    foreach name $::trunk_nets {
        gui::selection_add_net $name
    }

    lassign $::clock_pin x y
    add_label -position [list [expr {$x + 3.0}] [expr {$y + 3.0}]] -anchor "left center" -color $::trunk_color -size 8 clk
    if {[info exists ::trunk_end]} {
        lassign $::trunk_end x y
        add_label -position [list [expr {$x + 2.0}] [expr {$y + 2.5}]] -anchor "left center" -color $::trunk_color -size 8 root
    }

    foreach memory $::memories {
        lassign $memory name x y
        add_label -position [list $x $y] -anchor center -color white -size 7 $name
    }

    set legend [concat $::units [list \
        $::trunk_group {} $::trunk_color "clock trunk" \
        $::tree_group  {} $::tree_color  "clock tree" \
        -              {} #808080        "standard cells"]]
    set column 0
    foreach {group patterns color title} $legend {
        set x [expr {2.0 + 43.0 * ($column % 5)}]
        set y [expr {$column < 5 ? -3.5 : -8.0}]
        add_label -position [list $x $y] -anchor "left center" -color $color -size 8 $title
        incr column
    }

    file delete $::env(PICTURE_PNG)
    save_image -area [list -2 -11 [expr {$::die_right + 2}] [expr {$::die_top + 2}]] \
        -width 640 $::env(PICTURE_PNG)
    if {![file exists $::env(PICTURE_PNG)]} {
        error "picture: no image written to $::env(PICTURE_PNG)"
    }

    # PICTURE_DETAIL_PNG with PICTURE_DETAIL_AREA (x0 y0 x1 y1 in um) adds a
    # close view of one area, such as the cells of a small ECO.
    if {[info exists ::env(PICTURE_DETAIL_PNG)]} {
        file delete $::env(PICTURE_DETAIL_PNG)
        save_image -area $::env(PICTURE_DETAIL_AREA) -width 640 $::env(PICTURE_DETAIL_PNG)
        if {![file exists $::env(PICTURE_DETAIL_PNG)]} {
            error "picture: no image written to $::env(PICTURE_DETAIL_PNG)"
        }
    }
}

gui::show draw false
