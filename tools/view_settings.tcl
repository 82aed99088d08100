# Router settings for the hand-off views

# Time the inputs of a gate one by one, as sign-off's timer does. By default the router counts
# inputs that carry one signal as switching together, which made the views' setup and hold
# arcs up to 12.7 ps more pessimistic than the block's own timing.
set_joint_inputs 0
