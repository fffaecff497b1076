# SIGN-OFF AIM
# Repairs and reports read late and early edges as sign-off does, with the
# coupling between routed wires, so that repeaters are sized for the wire
# that the router lays rather than for a quiet estimate. Port buffers stay
# at their pins. TIMING_AIM=0 turns the aim off, for views and trials.
if {[info exists ::env(TIMING_AIM)] && !$::env(TIMING_AIM)} {
  set_signoff_aim -off
} else {
  set_signoff_aim
  set_opt_config -keep_port_buffers 1
}
