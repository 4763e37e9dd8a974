# ============================================================================
# mvr_func.sdc  Functional mode constraints (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The core clock period is 889 ps, and 833 ps in the 1.2 GHz grade, whose
# flow and sign-off set MVR_CLK_PERIOD.
set clk_period 889
if {[info exists ::env(MVR_CLK_PERIOD)]} {
    set clk_period $::env(MVR_CLK_PERIOD)
}

create_clock -name clk     -period $clk_period [get_ports clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional use holds scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Functional use keeps the reset synchronizers in the path.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drive, load and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The memories have a typical view only, so their own delays get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival apb_clk]

# Input stream
set_input_delay  {*}$core -max 355 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast s_axis_tuser[*]}]
set_input_delay  {*}$core -min   0 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast s_axis_tuser[*]}]
set_output_delay {*}$core -max 355 [get_ports s_axis_tready]
set_output_delay {*}$core -min   0 [get_ports s_axis_tready]

# Output stream
set_input_delay  {*}$core -max 445 [get_ports m_axis_tready]
set_input_delay  {*}$core -min   0 [get_ports m_axis_tready]
set_output_delay {*}$core -max 445 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_output_delay {*}$core -min   0 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]

# APB
set_input_delay  {*}$apb -max 2000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay  {*}$apb -min    0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 2000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min    0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Test ports, chain 15 on apb_clk
set core_scan_in  [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {string cat scan_in\[$chain\]}]
set core_scan_out [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {string cat scan_out\[$chain\]}]
set_input_delay  {*}$core -max 445 [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay  {*}$core -min   0 [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay  {*}$apb  -max 445 [get_ports {scan_in[15]}]
set_input_delay  {*}$apb  -min   0 [get_ports {scan_in[15]}]
set_output_delay {*}$core -max 445 [get_ports $core_scan_out]
set_output_delay {*}$core -min   0 [get_ports $core_scan_out]
set_output_delay {*}$apb  -max 445 [get_ports {scan_out[15]}]
set_output_delay {*}$apb  -min   0 [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Clock crossing
# ----------------------------------------------------------------------------

# Status crosses as a held word behind a synchronized toggle. The bound of one
# clk period keeps the word settled before its request is seen.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# The clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# Weights cross the same way in the other direction, with the same bound.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# The reset ports have no budget and count from their own ideal clock edge,
# not from the tree's mean arrival. Each pin reaches the registers through
# the two flops of its synchronizer, which it enters and leaves on its own
# clock's edges. The pin also gates s_axis_tready, m_axis_tvalid and
# apb_pready directly, so that these fall with it, and the bounds below
# measure those port-to-port paths without the tree's latency at the input.
set_input_delay 0 -clock clk     [get_ports rst_n]
set_input_delay 0 -clock apb_clk [get_ports apb_rst_n]

# Core reset paths bounded to one clk period instead of a budget
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# The pin is asynchronous to clk, so it has no hold relation.
set_false_path -hold -from [get_ports rst_n]

# APB reset paths bounded to one apb_clk period
set_max_delay 5000 -ignore_clock_latency -from [get_ports apb_rst_n]
# The pin is asynchronous to apb_clk, so it has no hold relation.
set_false_path -hold -from [get_ports apb_rst_n]
