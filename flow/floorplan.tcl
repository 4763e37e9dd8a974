# ============================================================================
# floorplan.tcl  Outline, macros, rows, taps and pins of mvr
# ============================================================================

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

read_lefs
read_views
read_verilog $build_dir/synth.v
link_design mvr

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline is frozen with the RTL. It came from the synthesized cells and
# the macros at the starting utilization, as a rectangle of the given aspect
# on whole rows and sites, and the areas below only report against it.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $core_site] ne "NULL"} {
        set site [$lib findSite $core_site]
    }
}
set row_height  [expr {[$site getHeight] / double($dbu)}]
set site_width  [expr {[$site getWidth] / double($dbu)}]
set core_width  $frozen_core_width
set core_height $frozen_core_height

set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]

initialize_floorplan \
    -site      $core_site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: core %.2f x %.2f um, cells %.1f um2, macros %.1f um2, utilization %.4f" \
    $core_width $core_height $cell_area $macro_area \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Macros by master, in name order
proc macros_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -index 0 $found] { lindex $pair 1 }]
}

proc message_memory {direction} {
    foreach inst [macros_of fakeram_256x64] {
        if {[regexp "u_msg_mem_${direction}\[./\]" [$inst getName]]} {
            return $inst
        }
    }
    error "no message memory for direction $direction"
}

# Every fakeram has its pins on the left edge in R0. MY turns them east, and
# MX keeps them west with the read data on the upper half.
# The memories' pins are M4 stubs. A row-aligned memory leaves them off the
# M4 tracks and the router finds no access to them, so each memory is moved
# by less than half a pitch until its clock pin sits on a track.
set pin_grid   [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
set pin_tracks [lrange [$pin_grid getGridY] 0 1]
set pin_offset [lindex $pin_tracks 0]
set pin_pitch  [expr {[lindex $pin_tracks 1] - $pin_offset}]

proc place_memory {inst x y orientation} {
    set x [expr {round($x / $::site_width) * $::site_width}]
    set y [expr {$::core_bottom + round(($y - $::core_bottom) / $::row_height) * $::row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact

    set pin    [[$inst findITerm clk] getBBox]
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set shift  [expr {($::pin_offset - $centre) % $::pin_pitch}]
    if {$shift > $::pin_pitch / 2} {
        set shift [expr {$shift - $::pin_pitch}]
    }
    lassign [$inst getLocation] left bottom
    $inst setPlacementStatus PLACED
    $inst setLocation $left [expr {$bottom + $shift}]
    $inst setPlacementStatus FIRM
}

proc macro_width  {inst} { expr {[[$inst getMaster] getWidth]  / double($::dbu)} }
proc macro_height {inst} { expr {[[$inst getMaster] getHeight] / double($::dbu)} }

# Candidate memories side by side at the west end, pins facing their channel
lassign [macros_of fakeram7_256x256] cand_west cand_east
set cand_bottom [expr {($core_bottom + $core_top - [macro_height $cand_west]) / 2}]
set cand_east_x [expr {$core_left + [macro_width $cand_west] + $cand_channel}]
place_memory $cand_west $core_left    $cand_bottom MY
place_memory $cand_east $cand_east_x  $cand_bottom R0

# Message memories along the north and south edges, east of the candidate
# memories, pins facing west towards the belief adder. Each stands one halo
# off the core edge, because flush against it the pins at its outer corner
# overflowed global routing by one track.
set column_x [expr {$cand_east_x + [macro_width $cand_east] + $message_gap}]
foreach {north south} {n w s e edge {}} {
    if {$north eq "edge"} {
        set north_inst [lindex [macros_of fakeram7_128x64] 0]
    } else {
        set north_inst [message_memory $north]
    }
    place_memory $north_inst $column_x [expr {$core_top - $macro_halo - [macro_height $north_inst]}] R0
    if {$south ne ""} {
        place_memory [message_memory $south] $column_x [expr {$core_bottom + $macro_halo}] MX
    }
    set column_x [expr {$column_x + [macro_width $north_inst] + $message_gap}]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Each macro keeps a halo free of rows, wider on its pin edge. The rows are
# cut here because tapcell's own cut takes one halo for every side, and a
# placement blockage over the rows would sit on the taps.
proc keep_out {inst} {
    set box    [$inst getBBox]
    set left   [expr {[$box xMin] / double($::dbu) - $::macro_halo}]
    set right  [expr {[$box xMax] / double($::dbu) + $::macro_halo}]
    set bottom [expr {[$box yMin] / double($::dbu) - $::macro_halo}]
    set top    [expr {[$box yMax] / double($::dbu) + $::macro_halo}]
    if {[$inst getOrient] in {MY R180}} {
        set right [expr {[$box xMax] / double($::dbu) + $::macro_pin_halo}]
    } else {
        set left [expr {[$box xMin] / double($::dbu) - $::macro_pin_halo}]
    }
    return [lmap edge [list $left $bottom $right $top] { expr {round($edge * $::dbu)} }]
}

# The pieces {start end} of a row that lie outside every keep-out
proc free_pieces {row keep_outs} {
    set box   [$row getBBox]
    set width [[$row getSite] getWidth]
    set free  [list [list [$box xMin] [$box xMax]]]
    foreach area $keep_outs {
        lassign $area left bottom right top
        if {$bottom >= [$box yMax] || $top <= [$box yMin]} continue
        set pieces {}
        foreach piece $free {
            lassign $piece start end
            set before [expr {min($end, $start + ($left - $start) / $width * $width)}]
            set after  [expr {max($start, $start + ($right - $start + $width - 1) / $width * $width)}]
            if {$before > $start} {
                lappend pieces [list $start $before]
            }
            if {$after < $end} {
                lappend pieces [list $after $end]
            }
        }
        set free $pieces
    }
    return $free
}

set keep_outs [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    keep_out $inst
}]

foreach row [$block getRows] {
    set box    [$row getBBox]
    set pieces [free_pieces $row $keep_outs]
    if {$pieces eq [list [list [$box xMin] [$box xMax]]]} continue

    set name     [$row getName]
    set row_site [$row getSite]
    set width    [$row_site getWidth]
    set orient   [$row getOrient]
    set y        [$box yMin]
    odb::dbRow_destroy $row
    set count 0
    foreach piece $pieces {
        lassign $piece start end
        set sites [expr {($end - $start) / $width}]
        odb::dbRow_create $block ${name}_[incr count] $row_site $start $y $orient HORIZONTAL $sites $width
    }
}

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   0 \
    -halo_width_y   0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

if {[info exists pin_abstract]} {
    # Each signal pin takes its layer and rectangle from the abstract of an
    # earlier release, so that the two are alike at the top.
    set stream [open $pin_abstract]
    set pin    ""
    set placed 0
    while {[gets $stream line] >= 0} {
        if {[regexp {^  PIN (\S+)$} $line -> name]} {
            set pin $name
        } elseif {[regexp {USE (POWER|GROUND)} $line]} {
            set pin ""
        } elseif {$pin ne "" && [regexp {LAYER (\S+) ;} $line -> layer]} {
            continue
        } elseif {$pin ne "" && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
            # The shape goes in by odb, since place_pin rounds an odd width.
            set bterm [$block findBTerm $pin]
            if {$bterm eq "NULL"} {
                error "floorplan: no port $pin for the pin in $pin_abstract"
            }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
                {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
            $bpin setPlacementStatus PLACED
            incr placed
            set pin ""
        }
    }
    close $stream

    set signal_pins 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {$placed != $signal_pins} {
        error "floorplan: $placed pins in $pin_abstract for $signal_pins signal ports"
    }
    puts "floorplan: $placed pins placed as in $pin_abstract"
} else {
    # The west edge takes pins only beside the candidate memories, not behind them.
    set west_low  [list [expr {$core_bottom + 1.0}] [expr {$cand_bottom - $macro_halo}]]
    set west_high [list [expr {$cand_bottom + [macro_height $cand_west] + $macro_halo}] [expr {$core_top - 1.0}]]

    # Core clock at the southwest corner
    place_pin -pin_name clk -layer M4 -location [list 0 [expr {$core_bottom + 0.5}]] -force_to_die_boundary

    set_io_pin_constraint -region left:[join $west_low -] -pin_names \
        [get_ports {rst_n s_axis_*}]
    set_io_pin_constraint -region left:[join $west_high -] -pin_names \
        [get_ports {apb_* scan_en test_mode scan_in*}]
    set_io_pin_constraint -region right:* -pin_names \
        [get_ports {m_axis_* scan_out*}]

    place_pins -hor_layers $pin_layers_across -ver_layers $pin_layers_along
}

# ----------------------------------------------------------------------------
# Routing layers and checkpoint
# ----------------------------------------------------------------------------

set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer

write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
