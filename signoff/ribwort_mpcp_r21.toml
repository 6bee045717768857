include = ["signoff/ribwort_mpcp.limits.toml", "signoff/ribwort_mpcp.common.toml",
           "signoff/ribwort_mpcp.record_read.toml"]
name = "ribwort_mpcp-r21"
design = "eco/r21-design.json"

[vars]
layout = "build/r21/flow/final"

[files]
synth = "build/r21/synth/ribwort_mpcp.synth.v"
def = "$layout.def"
gds = "$layout.gds"

# METAL-ONLY ECO
# Release 2.1 is release 2.0's routed layout changed in metal alone, from its spare cells. Every
# cell keeps its master and place, and the base layers, clock tree, pins and outline stay as
# release 2.0 left them.
[frozen]
start = "build/r2/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "a metal-only change: the access-start AND is made of spare gates, and the spare buffer nearest apb_penable's pin becomes its port buffer"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"       # the ECO plan's estimate: seven nets whose pins change, and three for the router's neighbours
max = 10

# PLANTED FAULTS
# Each damages the access-start term in the patched copy, after it is built.
[[fault]]
name = "r21_no_penable"
build = "sh tests/faults/r21_no_penable.sh"
fails = "bench"

[[fault]]
name = "r21_no_psel"
build = "sh tests/faults/r21_no_psel.sh"
fails = "bench"
