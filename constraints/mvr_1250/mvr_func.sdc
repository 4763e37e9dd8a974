# ============================================================================
# mvr_func.sdc  Functional mode constraints of release 3.1 (ps, fF)
# ============================================================================

# Release 3.1 keeps the functional constraints of releases 1.2, 2.0 and
# 2.1, at the 800 ps that its flow and sign-off set through MVR_CLK_PERIOD.
# Its APB reset pin also gates the APB write enables, and the shared bound
# of one apb_clk period from that pin covers those paths too.
source constraints/mvr_func.sdc

# ----------------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------------

# At most 100 ps at every pin of the core clock's tree, 12.5% of the period,
# as for release 2.1 (specification, sections 13.5 and 14.1).
set_max_transition 100 -clock_path [get_clocks clk]
