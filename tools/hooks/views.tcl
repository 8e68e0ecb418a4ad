# laypnr times the inputs of a gate that carry one signal as switching together, which shortens
# early paths, and the sign-off timer times them one at a time. The model takes the sign-off timer's
# view, since in the layout of release 1.2 the joint inputs of one AOI gate behind bus_req_ready
# put its hold arc 26 to 40 ps over the block's own timing.
set_joint_inputs 0
