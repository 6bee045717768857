#!/bin/sh
# Deliberate test bug: release 2.1's access starts without apb_penable, in the setup phase as in release 2.0.
set -e
make --no-print-directory r21-source
sed -i 's/^wire access_start = apb_psel & apb_penable & /wire access_start = apb_psel \& /' build/r21/src/rtl/apb_regs.v
grep -q '^wire access_start = apb_psel & ~pready_q & (state == IDLE);' build/r21/src/rtl/apb_regs.v
