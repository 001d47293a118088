# Timing as sign-off's timer does it

# Time the inputs of a gate that carry one signal one by one, as sign-off's
# timer does. Timed as switching together, the timing views' setup arcs of
# inst_id and result_ready came out 11 to 17 ps longer than sign-off's timing
# of the same paths (run R8, SS and TT).
set_joint_inputs 0
