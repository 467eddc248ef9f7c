# INPUTS THAT CARRY ONE SIGNAL
# The place-and-route tool's timer takes the inputs of a gate that carry one
# signal as switching together, which shortens the gate's early delay; the
# sign-off's timer takes them one by one. The timing views time them one by
# one, as the sign-off does.
proc pnr_views_timer {} {
  set_joint_inputs 0
}
