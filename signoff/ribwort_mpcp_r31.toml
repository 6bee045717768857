include = ["signoff/ribwort_mpcp.limits.toml", "signoff/ribwort_mpcp.common.toml"]
name = "ribwort_mpcp-r31"
design = "eco/r31-design.json"

[vars]
layout = "build/r31/flow/final"

[files]
synth = "build/r31/synth/ribwort_mpcp.synth.v"
def = "$layout.def"
gds = "$layout.gds"

# DROP-IN
# Release 3.1 is laid out anew from a clock-gated synthesis of the repaired RTL, in release 2.1's
# place in the chip. Release 2.1's ECO left release 2.0's ports, pins, pin order and outline as
# they were, so release 2.0's routed DEF stands for both. Its cells, trees and chains are its own.
[frozen]
start = "build/r2/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip takes release 3.1 in place of release 2.1 without change at its pins: same port list, pin shapes, east pin order, die and core"

# CROSSINGS
# The joint reset's handshake. The decision is set at least a core cycle before the acknowledge
# falls, and the fabric side reads it only once it sees the acknowledge fall.
[[crossing]]
scheme = "synchroniser"
from = ["join_request", "join_busy", "join_acknowledge", "join_decision"]
reason = "request, busy, acknowledge and decision of the joint-reset handshake, each a level held until the other side answers"

# POWER
# Standard-cell power on the sustained workload, recorded without a bound. Release 2.1's standard
# cells took 21.135 mW in run r25.
[[goal]]
figure = "standard_cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"

# FAULTS
# A gate that opens in every cycle must fail sign-off's equivalence, and a power patch that keeps
# a register whose next value differs must fail the project's proof of the RTL copy.
[[fault]]
name = "r31_gate_enable"
build = "sh tests/faults/r31_gate_enable.sh"
fails = "equiv"

[[fault]]
name = "r31_data_enable"
build = "sh tests/faults/r31_data_enable.sh"
command = "make --no-print-directory r31-rtl-proof"
says = "Unproven $equiv"
