# ==============================================================================
# model.tcl          Timer setting of the hand-off timing models
# ==============================================================================

# laypnr times the inputs of a gate that carry one signal as switching
# together, which makes an AO32 whose A2 and A3 share a net fall up to 18 ps
# sooner than its Liberty tables give. Sign-off and the chip's timer read each
# input by its own arc, so a model written with the default came out up to
# 34 ps pessimistic at the AXI data inputs' hold (release 3.1, s_axi_wdata[30]
# at SS). The models are written with the inputs timed one by one.
set_joint_inputs 0
