include = ["signoff/ribwort_mpcp.limits.toml", "signoff/ribwort_mpcp.common.toml"]
design = "design.json"

[vars]
layout = "build/flow/final"

[files]
synth = "build/synth/ribwort_mpcp.synth.v"
def = "$layout.def"
gds = "$layout.gds"
