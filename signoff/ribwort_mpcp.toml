include = ["signoff/ribwort_mpcp.limits.toml", "signoff/ribwort_mpcp.common.toml",
           "signoff/ribwort_mpcp.record_read.toml"]
design = "design.json"

[vars]
layout = "build/flow/final"

[files]
synth = "build/synth/ribwort_mpcp.synth.v"
def = "$layout.def"
gds = "$layout.gds"

# UNREAD INPUTS
# Releases up to 2.0 start an access in the setup phase and never read apb_penable.
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "an access starts at apb_psel and apb_pready rises only after the core-side handshake, several cycles after the setup phase"
