# laypnr timing settings of the hand-off views' sessions (VIEWS_TIMING_TCL)
# laypnr times the inputs of a gate that one signal reaches as switching together, and its models take that in,
# where OpenSTA, sign-off's and the chip's timer, times each input alone. On release 1.6 that put the Liberty view
# 5.6 ps off flat timing at ch_axis_tlast and 5.7 ps at bm_axis_tvalid (runs/views-13.rst), so it is turned off.
set_joint_inputs 0
