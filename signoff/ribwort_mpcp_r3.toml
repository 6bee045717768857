include = ["signoff/ribwort_mpcp.limits.toml", "signoff/ribwort_mpcp.common.toml",
           "signoff/ribwort_mpcp.record_read.toml"]
name = "ribwort_mpcp-r3"
design = "eco/r21-design.json"

[vars]
layout = "build/r3/flow/final"

[files]
synth = "build/r3/synth/ribwort_mpcp.synth.v"
def = "$layout.def"
gds = "$layout.gds"

# DROP-IN
# Release 3.0 is laid out anew from a clock-gated synthesis of release 2.1's RTL, in release 2.1's
# place in the chip. Its cells, trees and chains are its own.
[frozen]
start = "build/r21/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip takes release 3.0 in place of release 2.1 without change at its pins: same port list, pin shapes, east pin order, die and core"

# POWER
# Release 2.1's standard cells took 21.135 mW on the sustained workload in run r25 (5.056 in the
# clock tree, 11.275 in flops and 4.804 in the rest). Release 3.0 must take at most 85% of that.
[[goal]]
figure = "standard_cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 17.96

# FAULTS
# A gate that opens in every cycle must fail sign-off's equivalence, and a power patch that keeps
# a register whose next value differs must fail the project's proof of the RTL copy.
[[fault]]
name = "r3_gate_enable"
build = "sh tests/faults/r3_gate_enable.sh"
fails = "equiv"

[[fault]]
name = "r3_data_enable"
build = "sh tests/faults/r3_data_enable.sh"
command = "make --no-print-directory r3-rtl-proof"
says = "Unproven $equiv"
