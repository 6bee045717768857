#!/bin/sh
# Deliberate test bug: the power patch keeps word_aligned in the last word of a frame even where its next value differs.
set -e
patch=build/r31/power.patch
test -f $patch
sed -i 's/begin if ((aligned) != word_aligned) word_aligned <= aligned; end/begin if ((aligned) != word_aligned \&\& !in_last) word_aligned <= aligned; end/' $patch
grep -q 'in_last) word_aligned <= aligned' $patch
