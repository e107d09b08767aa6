# timing steps of the hand-off views and their check that take laypnr's own commands

# a gate's inputs that carry one signal are timed one by one, as the sign-off's timing engine times them; with
# laypnr's default, which times them as switching together, its model writer counts that penalty again at some
# gates (8.1 ps at src_axi_rvalid at SS on release 3.1's layout), so the model and the block session both take
# this setting
proc time_inputs_apart {} {
  set_joint_inputs 0
}
