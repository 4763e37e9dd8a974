# ============================================================================
# mvr_func.sdc  Functional mode constraints of release 2.1 (ps, fF)
# ============================================================================

# Release 2.1 keeps the functional constraints of releases 1.2 and 2.0, at
# the 833 ps that its flow and sign-off set through MVR_CLK_PERIOD.
source constraints/mvr_func.sdc

# ----------------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------------

# At most 100 ps at every pin of the core clock's tree, about 12% of the
# period (specification, section 13.5). The limit stands only in 2.1's
# files, since release 2.0's tree reaches 104.7 ps at SS.
set_max_transition 100 -clock_path [get_clocks clk]
