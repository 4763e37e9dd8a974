# ============================================================================
# handoff_lef.tcl  LEF abstract against the signed-off layout
# ============================================================================

source flow/settings.tcl

set lef_file    $::env(CHECK_LEF)
set layout_file $::env(CHECK_LAYOUT)
set misses      0

proc miss {text} {
    puts "  miss: $text"
    incr ::misses
}

proc um {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

proc box_text {box} {
    string cat [[$box getTechLayer] getName] " " \
        [join [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $edge }] " "]
}

# ----------------------------------------------------------------------------
# Read-back with the kit's views, then the layout
# ----------------------------------------------------------------------------

read_lefs
if {[catch {read_lef $lef_file} message]} {
    puts "handoff-lef: FAIL, $lef_file does not read with the kit's LEFs: $message"
    exit 1
}
puts "read back: $lef_file with $tech_lef, [llength $cell_lefs] cell LEFs and [llength $macro_masters] memory LEFs"

read_def $layout_file
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set master [[ord::get_db] findMaster mvr]
if {$master eq "NULL"} {
    puts "handoff-lef: FAIL, $lef_file holds no macro mvr"
    exit 1
}
puts "layout: $layout_file, die [um [$die dx]] x [um [$die dy]] um"

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------

puts "size: [um [$master getWidth]] x [um [$master getHeight]] um"
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    miss "SIZE [um [$master getWidth]] BY [um [$master getHeight]] against the die [um [$die dx]] x [um [$die dy]]"
}

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

# Regions along the west edge, as the floorplan derives them from the
# candidate memories' centred outline before it snaps them to rows and tracks
set memory_height [[[ord::get_db] findMaster fakeram7_256x256] getHeight]
set memory_bottom [expr {([$core yMin] + [$core yMax] - $memory_height) / 2.0}]
set memory_top    [expr {$memory_bottom + $memory_height}]
set halo        [expr {round($macro_halo * $dbu)}]
set margin      [expr {round(1.0 * $dbu)}]
set core_bottom [$core yMin]
set core_top    [$core yMax]

# Group, name patterns, side, and the span along the edge in DBU
set groups [list \
    clock       {clk}                                   west [list $core_bottom [expr {$core_bottom + $margin}]] \
    stream_in   {rst_n s_axis_*}                        west [list [expr {$core_bottom + $margin}] [expr {$memory_bottom - $halo}]] \
    apb_test    {apb_* scan_en test_mode scan_in*}      west [list [expr {$memory_top + $halo}] [expr {$core_top - $margin}]] \
    stream_out  {m_axis_* scan_out*}                    east [list [$die yMin] [$die yMax]]]
foreach {group patterns side span} $groups {
    puts [format "region: %-10s %-5s %9s .. %9s um  %s" $group $side [um [lindex $span 0]] [um [lindex $span 1]] $patterns]
}

proc pin_side {box} {
    set die $::die
    set sides {}
    if {[$box xMin] == [$die xMin]} { lappend sides west }
    if {[$box xMax] == [$die xMax]} { lappend sides east }
    if {[$box yMin] == [$die yMin]} { lappend sides south }
    if {[$box yMax] == [$die yMax]} { lappend sides north }
    return $sides
}

set signal_pins 0
set checked {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        miss "$name is a LEF pin but no port of the layout"
        continue
    }
    set lef_boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
    set def_boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
    if {[llength $lef_boxes] != 1 || [llength $def_boxes] != 1} {
        miss "$name has [llength $lef_boxes] LEF shapes and [llength $def_boxes] DEF shapes, against one each"
        continue
    }
    set lef_box [lindex $lef_boxes 0]
    set def_box [lindex $def_boxes 0]
    set lef_text [box_text $lef_box]
    set def_text [box_text $def_box]
    if {$lef_text ne $def_text} {
        miss "$name at $lef_text in the LEF and at $def_text in the layout"
    }

    set group ""
    foreach {candidate patterns side span} $groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set group $candidate
                break
            }
        }
        if {$group ne ""} break
    }
    if {$group eq ""} {
        miss "$name belongs to no pin region of the floorplan"
        continue
    }
    set layer [[$lef_box getTechLayer] getName]
    set found [pin_side $lef_box]
    if {$found ne $side} {
        miss "$name ($group) lies on side {$found}, against $side"
    }
    if {$layer ni $pin_layers_across} {
        miss "$name ($group) is on $layer, against one of $pin_layers_across"
    }
    # The pin placer holds a pin's centre to its region, not the whole shape.
    set centre [expr {([$lef_box yMin] + [$lef_box yMax]) / 2}]
    if {$centre < [lindex $span 0] || $centre > [lindex $span 1]} {
        miss "$name ($group) is centred at [um $centre] um, outside its region"
    }
    dict incr checked "$group $side $layer"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$master findMTerm [$bterm getName]] eq "NULL"} {
        miss "[$bterm getName] is a port of the layout but no LEF pin"
    }
}
puts "signal pins: $signal_pins in the LEF, [llength [$block getBTerms]] ports in the layout with the supplies"
dict for {key count} $checked {
    puts [format "  %-24s %4d pins" $key $count]
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

foreach {name type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
        miss "no $type pin $name in the LEF"
        continue
    }
    set lef_boxes [lsort [lmap box [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]] { box_text $box }]]
    set def_boxes [lsort [lmap box [concat {*}[lmap bpin [[$block findBTerm $name] getBPins] { $bpin getBoxes }]] { box_text $box }]]
    set straps {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
            lappend straps [box_text $box]
        }
    }
    set straps [lsort $straps]
    set layers [lsort -unique [lmap text $lef_boxes { lindex $text 0 }]]
    puts "supply $name: [llength $lef_boxes] LEF shapes on $layers, [llength $def_boxes] port shapes and [llength $straps] M8 straps in the layout"
    if {$layers ne "M8"} {
        miss "$name has shapes on $layers, against M8 alone"
    }
    if {$lef_boxes ne $def_boxes} {
        miss "$name shapes differ between the LEF and the layout's port"
    }
    if {$lef_boxes ne $straps} {
        miss "$name shapes differ from the layout's M8 straps"
    }
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# Layers that carry the layout's wires, from its NETS and SPECIALNETS
set used {}
set source [open $layout_file]
set in_nets 0
while {[gets $source line] >= 0} {
    if {[regexp {^(SPECIAL)?NETS } $line]} { set in_nets 1 }
    if {[regexp {^END (SPECIAL)?NETS} $line]} { set in_nets 0 }
    if {$in_nets && [regexp {(?:ROUTED|NEW|FIXED|COVER) (M[0-9]+)} $line -> layer]} {
        dict set used $layer 1
    }
}
close $source
set used [lsort [dict keys $used]]

set blocked {}
foreach box [$master getObstructions] {
    set text [box_text $box]
    if {[lrange $text 1 end] eq [list [um 0] [um 0] [um [$die dx]] [um [$die dy]]]} {
        lappend blocked [lindex $text 0]
    }
}
set blocked [lsort -unique $blocked]
puts "wired layers: $used"
puts "obstructed over the whole die: $blocked"
foreach layer [concat M1 $used] {
    if {$layer eq "M8"} continue
    if {$layer ni $blocked} {
        miss "$layer carries the layout's wires but has no obstruction over the die"
    }
}
if {"M9" in $blocked} {
    miss "M9 is obstructed, and the top crosses the block there"
}
set extra [lmap layer $blocked { expr {$layer in [concat M1 $used] && $layer ne "M8" ? [continue] : $layer} }]
puts "obstructed beyond the signal layers: $extra"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$misses} {
    puts "handoff-lef: FAIL, $misses misses"
    exit 1
}
puts "handoff-lef: PASS"
