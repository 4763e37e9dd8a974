# ============================================================================
# backend_settings.tcl  Layout settings of mvr from clock tree to hand-off
# ============================================================================

# ----------------------------------------------------------------------------
# Corners and views
# ----------------------------------------------------------------------------

set corners   {ss ff}

# The slow views come from settings.tcl. The fast views are the same groups
# of the same releases. The memories have one typical view, which serves
# both corners.
set fast_libs {}
foreach vt {RVT LVT SLVT} {
    lappend fast_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
foreach macro $macro_masters {
    lappend fast_libs $lib_dir/$macro.lib
}

set rcx_rules $platform/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The trunk and the tree take SLVT buffers. With LVT ones the tree came to
# 331 ps of insertion at ss, close to its budget, and the derates on that
# latency cost the register paths some 35 ps.
set trunk_buffer         BUFx16f_ASAP7_75t_SL
set trunk_step           150.0
set trunk_bottom         M6
set trunk_top            M7
set trunk_rule           clock_trunk

set tree_buffers         {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set tree_root_buffer     BUFx16f_ASAP7_75t_SL
set tree_wire_layer      M5
set tree_max_skew        40
set tree_sink_slew       50

set memory_tap_buffer    BUFx6f_ASAP7_75t_L
set memory_tap_sizes     {BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set memory_pin_buffer    BUFx12f_ASAP7_75t_L

# A clock that the builder leaves without a tree gets this one buffer.
set lone_clock_buffer    BUFx4_ASAP7_75t_L

set insertion_budget     350
set skew_budget          80

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set setup_margin         10
set hold_margin          10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The stock adjustment of 0.25 left one M2 gcell edge a track over near the
# south-west corner.
set route_adjustment     0.20
set route_seed           0
set antenna_margin       10

# Each threshold flavour needs fillers of its own implant.
set filler_masters       [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# ----------------------------------------------------------------------------
# Repair on the routed design
# ----------------------------------------------------------------------------

set eco_setup_margin     5
set eco_hold_margin      5

# Slew is repaired to 10% under the limit. Sign-off's extraction gives long
# wires about 1.5% more resistance than the flow's, from its vias.
set eco_slew_margin      10

# ----------------------------------------------------------------------------
# Limits on the routed design
# ----------------------------------------------------------------------------

set limit_modes          [dict create func constraints/mvr_func.sdc shift constraints/mvr_shift.sdc]

# ----------------------------------------------------------------------------
# Views at the back-end stages
# ----------------------------------------------------------------------------

proc read_corner_views {} {
    define_corners {*}$::corners
    foreach lib $::slow_libs {
        read_liberty -corner ss $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner ff $lib
    }
}

proc read_corner_timing {} {
    set ::clock_tree_built 1
    read_sdc $::sdc_file
    source $::platform/setRC.tcl
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Clock measures
# ----------------------------------------------------------------------------

# Arrival of the rising clock edge at a pin, midway between early and late
proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock edge reaches [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Latest arrival and spread over a clock's registers, and the earliest
# arrival at its memories, which hang apart from the tree
proc sink_spread {clock scene} {
    set registers {}
    set memories {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
        if {[[$inst getMaster] isBlock]} {
            lappend memories [clock_arrival $pin $scene]
        } else {
            lappend registers [clock_arrival $pin $scene]
        }
    }
    set first [tcl::mathfunc::min {*}$registers]
    set last  [tcl::mathfunc::max {*}$registers]
    set memory_first [expr {[llength $memories] ? [tcl::mathfunc::min {*}$memories] : $first}]
    list [llength $registers] $last [expr {$last - $first}] [llength $memories] [expr {$last - min($first, $memory_first)}]
}

proc report_sinks {file title} {
    set out [open $file a]
    puts $out "== $title"
    puts $out [format "%-8s %-6s %9s %13s %8s %9s %17s" clock corner registers insertion_ps skew_ps memories skew_memories_ps]
    foreach clock {clk apb_clk} {
        foreach scene $::corners {
            puts $out [format "%-8s %-6s %9d %13.1f %8.1f %9d %17.1f" $clock $scene {*}[sink_spread $clock $scene]]
        }
    }
    close $out
}

# ----------------------------------------------------------------------------
# Rebuilt releases
# ----------------------------------------------------------------------------

# A rebuilt release's own values, over those above
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
}
