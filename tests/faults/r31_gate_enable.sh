#!/bin/sh
# Deliberate test bug: the first inferred clock gate of release 3.1's netlist is always enabled, so its registers load in every cycle.
set -e
netlist=build/r31/synth/ribwort_mpcp.synth.v
test -f $netlist
python3 - $netlist <<'SCRIPT'
import re, sys
path = sys.argv[1]
text = open(path).read()
text, count = re.subn(r"(ICGx1_ASAP7_75t_R clockgate\$_1 \(\s*\.GCLK\([^)]*\),\s*\.CLK\([^)]*\),\s*\.ENA\()[^)]*\)", r"\g<1>1'b1)", text)
if count != 1:
    sys.exit("no clockgate$_1 to damage")
open(path, "w").write(text)
SCRIPT
