# ============================================================================
# timing_model.tcl  laypnr settings for the hand-off timing models
# ============================================================================

# laypnr times the inputs of one gate that carry the same signal as
# switching together, which sign-off's timer does not. The models must give
# the block's sign-off timing, so each input is timed on its own.
set_joint_inputs 0
