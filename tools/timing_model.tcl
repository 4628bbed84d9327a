# Inputs of one gate that share a net are timed one by one, as sign-off and
# the chip's flat timer time them. laypnr times them as switching together
# by default, and the release 1.1.1 models' APB input setup came out 10.4 ps
# more pessimistic than the flat view check, through two ECO cells (AO32x1,
# OA331x1) that each have two inputs on one net.
set_joint_inputs 0
