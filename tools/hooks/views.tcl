# ============================================================================
# views.tcl
# Layout tool delay calculation of the timing views
# ============================================================================

# The tool times inputs of one gate that carry one signal as switching
# together, which the sign-off's timer does not. The models are written with
# each input timed alone, or cmd_valid's hold and the shift models'
# res_ready setup come out up to 38 ps above the signed-off block.
set_joint_inputs 0
