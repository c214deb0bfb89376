# NAMES
# The top wraps the base, so every unit's instance lies below this one.
set instance_prefix u_xsa.

# FLOORPLAN
# Sized from the first synthesis by the base's rule (run r20), then frozen.
set frozen_outline {259.200 162.000}  ;# die width and height in um
# The keep-out's access window lies on an M6 strap at the base's offset. The M6 straps, and
# with them the stream pins, move up by ten steps of 0.192 um, each four M4 and three M6 tracks,
# which leaves the window 1.71 um from the nearest strap (run r20).
set pin_plan_lift 1.92

# POWER
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.433}

# CLOCK TREE
# The derivative balances to no earlier release, so the tree stays as built.
set register_mean_options {
  {}
}
set register_mean_target_ss 0.0
set register_mean_target_ff 0.0
