#!/bin/sh
# Deliberate test bug: release 2.1's access starts on apb_penable alone, also in a transfer to another slave.
set -e
make --no-print-directory r21-source
sed -i 's/^wire access_start = apb_psel & apb_penable & /wire access_start = apb_penable \& /' build/r21/src/rtl/apb_regs.v
grep -q '^wire access_start = apb_penable & ~pready_q & (state == IDLE);' build/r21/src/rtl/apb_regs.v
