include = ["signoff/ribwort_mpcp.limits.toml", "signoff/ribwort_mpcp.common.toml",
           "signoff/ribwort_mpcp.record_read.toml"]
name = "ribwort_mpcp-r2"
design = "eco/design.json"

[vars]
layout = "build/r2/flow/final"

[files]
synth = "build/eco1/synth/ribwort_mpcp.synth.v"
def = "$layout.def"
gds = "$layout.gds"

# DROP-IN
# Release 2.0 is laid out anew with spare cells, in release 1.1's place in the chip. Its cells,
# trees and chains are its own, and its ports, pins and outline must be release 1.1's.
[frozen]
start = "build/eco1/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip takes release 2.0 in place of release 1.1 without change at its pins: same port list, pin shapes, east pin order, die and core"

# UNREAD INPUTS
# Releases up to 2.0 start an access in the setup phase and never read apb_penable.
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "an access starts at apb_psel and apb_pready rises only after the core-side handshake, several cycles after the setup phase"
