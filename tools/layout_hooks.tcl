# CLOCK TREE
# The layout tool spends skew on timing unless it is bounded. A bound of 40 ps leaves half of the
# 80 ps allowed for routing and the memory pins. Leaves aim at 50 ps of slew at the slow corner,
# which keeps the typical corner under 60 ps with fewer levels than the libraries' own aim.
#
# HOLD
# A second hold pass after the slew repair mends only the ends that miss, without padding again
# the ends that meet the margin.
proc hook_options {step} {
  switch $step {
    clock_tree {
      return {-max_skew 40 -max_slew 50}
    }
    hold_again {
      return {-hold_missed_only}
    }
  }
  return {}
}

# WIRING
# Opens, dead ends and rings that the router's own check leaves.
proc hook_wiring_faults {} {
  return [check_wiring]
}
