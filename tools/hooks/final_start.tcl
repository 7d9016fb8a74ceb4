# The layout tool times the inputs of a gate that carry one signal as switching together while the
# scan enable is held at 0, which speeds up early edges by up to 20 ps an arc at FF on the adder
# chains; the sign-off timer has no such term. The speed grade reads and repairs timing without it.
# Releases 1.2 and 1.3 keep the reading that they were built with.
if {$grade ne ""} {
  set_joint_inputs 0
}
