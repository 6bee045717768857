# PLAIN GATE DELAYS
# The layout tool times the inputs of a gate that are tied to one net as switching together, and
# other timers take them one by one. Sessions whose slacks a second timer must reproduce turn
# that off.
proc hook_plain_gate_delays {} {
  set_joint_inputs 0
}
