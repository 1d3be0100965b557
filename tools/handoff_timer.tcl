# The hand-off timing models are checked against OpenSTA, which times the
# inputs of a gate that carry one signal one by one. laypnr times them as
# switching together by default, which put its models 16 to 21 ps above
# flat timing on the AXI inputs.
set_joint_inputs 0
