# FLOORPLAN
# Sized from the first synthesis by the base's rule until the outline is frozen.
set frozen_outline {}

# CLOCK TREE
# The derivative balances to no earlier release, so the tree stays as built.
set register_mean_options {
  {}
}
set register_mean_target_ss 0.0
set register_mean_target_ff 0.0
