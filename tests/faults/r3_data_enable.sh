#!/bin/sh
# Deliberate test bug: the power patch keeps word_aligned in the last word of a frame even where its next value differs.
set -e
sed -i 's/begin if ((aligned) != word_aligned) word_aligned <= aligned; end/begin if ((aligned) != word_aligned \&\& !in_last) word_aligned <= aligned; end/' eco/r3-rtl.patch
grep -q 'in_last) word_aligned <= aligned' eco/r3-rtl.patch
