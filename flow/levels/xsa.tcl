# NAMES
set instance_prefix {}  ;# of the units' instances

# FLOORPLAN
set frozen_outline {238.464 149.040}  ;# die width and height in um, fixed at RTL freeze
set pin_plan_lift 0.0

# POWER
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}

# CLOCK TREE
# Chains of buffers between the clock pin and the root that are tried to set the registers'
# mean arrival, the empty chain first. The targets are the tree stage's SS late and FF
# late means that end at release 1.1's figures on the final layout (run r19).
set register_mean_options {
  {}
  {BUFx24_ASAP7_75t_SL}
  {BUFx12f_ASAP7_75t_SL}
}
set register_mean_target_ss 268.0
set register_mean_target_ff 178.5
