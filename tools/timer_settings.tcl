# The layout tool times gate inputs that carry one signal one by one, as sign-off's timer does.
set_joint_inputs 0
