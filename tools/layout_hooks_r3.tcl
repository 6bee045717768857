# CLOCK TREE
# The layout tool spends skew on timing unless it is bounded. A bound of 40 ps leaves half of the
# 80 ps allowed for routing and the memory pins. Leaves aim at 50 ps of slew at the slow corner,
# which keeps the typical corner under 60 ps with fewer levels than the libraries' own aim.
#
# HOLD
# Every hold repair mends only the ends that miss the margin. Without -hold_missed_only the tool
# pads ends that already meet it "for coupling and variation": 1,516 cells on release 3.0's global
# routes, where no end missed.
proc hook_options {step} {
  switch $step {
    clock_tree {
      return {-max_skew 40 -max_slew 50}
    }
    hold_first -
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
