include = ["signoff/ribwort_mpcp.limits.toml", "signoff/ribwort_mpcp.common.toml",
           "signoff/ribwort_mpcp.record_read.toml"]
name = "ribwort_mpcp-eco1"
design = "eco/design.json"

[vars]
layout = "build/eco1/flow/final"

[files]
synth = "build/eco1/synth/ribwort_mpcp.synth.v"
def = "$layout.def"
gds = "$layout.gds"

# ECO
# Release 1.1 is release 1.0's routed layout changed in place. Its ports, pins, outline, cell
# places and clock tree stay as release 1.0 left them.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_stamper.g_context*.message_reg*", "u_stamper.gate_discovery*", "u_queue_reader.read_message*",
  "u_mpcpdu_builder.build_discovery*", "_48136_", "_48137_", "_48138_", "_48139_"]
reason = "the 60 new flops are new sinks of the core_clk tree, and the four AND gates that loaded log_entry[8:5] with 0 are left without a load and removed"

[[goal]]
figure = "cells_added"         # the ECO plan's estimate: 442 copied cells and their repair
max = 800

[[goal]]
figure = "nets_rerouted"       # the ECO plan's estimate: nets whose pins change, and the router's neighbours
max = 2500

[[goal]]
figure = "cells_moved"
max = 0

# UNREAD INPUTS
# Releases up to 2.0 start an access in the setup phase and never read apb_penable.
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "an access starts at apb_psel and apb_pready rises only after the core-side handshake, several cycles after the setup phase"
