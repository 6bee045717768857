# CLOCK TREE
# The layout tool spends skew on timing unless it is bounded. A bound of 40 ps leaves half of the
# 80 ps allowed for routing and the memory pins. Leaves aim at 75 ps of slew at the slow corner,
# which gave 48.3 ps at the typical corner against its limit of 60 ps and 1,213 tree buffers, where
# an aim of 65 ps gave 46.9 ps, 1,271 buffers and 0.14 mW more clock power.
#
# HOLD
# Every hold repair mends only the ends that miss the margin. Without -hold_missed_only the tool
# pads ends that already meet it "for coupling and variation": 1,516 cells on release 3.0's global
# routes, where no end missed.
proc hook_options {step} {
  switch $step {
    clock_tree {
      return {-max_skew 40 -max_slew 75}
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
