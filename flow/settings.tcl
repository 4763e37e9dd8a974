# ============================================================================
# settings.tcl  Layout settings of mvr by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Kit, views and files
# ----------------------------------------------------------------------------

set platform      $::env(FLOW_HOME)/platforms/asap7
set lib_dir       $platform/lib/NLDM
set build_dir     $::env(FLOW_BUILD)
set sdc_file      constraints/mvr_func.sdc

set tech_lef      $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs     [lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeram7_256x256 fakeram_256x64 fakeram7_128x64}

set slow_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend slow_libs [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macro_masters {
    lappend slow_libs $lib_dir/$macro.lib
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Cell and macro area over core area, and core width over height
set start_utilization   0.54
set utilization_slack   0.01
set core_aspect         1.5
set core_margin         2.16

# Core outline frozen at RTL freeze: 54% of 6,795.4 um2 of cells and
# 8,756.1 um2 of macros, at 3:2, on whole rows and sites
set frozen_core_width   207.90
set frozen_core_height  138.51
set core_site           asap7sc7p5t

# Keep-outs in um around every macro, wider on the pin edge
set macro_halo          5.0
set macro_pin_halo     10.0

# The candidate memories' pins share one channel of this width.
set cand_channel       27.0

# Gap between neighbouring message memories: back halo, pin halo and 5 um of cells
set message_gap        20.0

set tap_master          TAPCELL_ASAP7_75t_R
set tap_distance       25.0

set pin_layers_across   {M4 M6}
set pin_layers_along    {M5}
set top_layer           M7
set bottom_layer        M2
set clock_bottom_layer  M4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains hold about 500 flops each. The bound takes a tenth over that, since
# the core's flops share 15 chains and the APB chain stays short.
set scan_chains        16
set scan_apb_chain     15
set scan_max_length   600

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width          0.018
set rail_pitch          0.54
set m5_width            0.12
set m5_spacing          0.072
set m5_pitch            5.4
set m5_offset           0.300
set m6_width            0.288
set m6_spacing          0.096
set m6_pitch            5.4
set m6_offset           0.513
set m7_width            0.544
set m7_spacing          0.256
set m7_pitch           10.8
set m7_offset           2.0
set m8_width            1.6
set m8_spacing          1.0
set m8_pitch           21.6
set m8_offset           4.0
set m6_m7_cut_pitch     {0.34 0.08}
set m7_m8_cut_pitch     {0.08 0.08}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density       0.62
set scan_enable_drivers {BUF BUFx8 INV INVx8}
set place_seed          1
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# ----------------------------------------------------------------------------
# Views at every stage
# ----------------------------------------------------------------------------

proc read_views {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc read_lefs {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach macro $::macro_masters {
        read_lef $::platform/lef/$macro.lef
    }
}

proc read_timing {} {
    read_sdc $::sdc_file
    source $::platform/setRC.tcl
}

# Each signal port keeps its own buffer beside the pin. Repair may not buffer
# or rebuffer the net between them, since a cell that it puts there is placed
# near the loads and leaves the port with tens of um of wire, a pin
# capacitance of up to 12.6 fF and a hold slack that rests on that wire.
# Clock ports are left to the tree.
proc hold_port_nets {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set held 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        $net setDoNotTouch 1
        incr held
    }
    puts "hold_port_nets: $held port nets held"
}

# ----------------------------------------------------------------------------
# Rebuilt releases
# ----------------------------------------------------------------------------

# A rebuilt release's own values, over those above
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
}
