#!/bin/bash
set -u
layout=$1
faults=$2
make=${MAKE:-make}
caught=0
missed=0
rm -rf "$faults"
mkdir -p "$faults"

# Run the spare check on one layout, its report kept in a folder of the case's own.
check() {
  local name=$1 def=$2
  shift 2
  mkdir -p "$faults/$name"
  $make --no-print-directory spares CHECK_LAYOUT="${def%.def}" CHECKS_DIR="$faults/$name" "$@" > "$faults/$name.log" 2>&1
}

# A case is caught when the check fails with its verdict and prints the expected line, which the
# real layout's report lacks.
judge() {
  local name=$1 status=$2 pattern=$3 report=$faults/$1/spares.log
  if [ "$status" -ne 0 ] && grep -q '^FAIL spares:' "$report" && ! grep -q 'did not finish' "$faults/$name.log" \
    && grep -q -- "$pattern" "$report" && ! grep -q -- "$pattern" "$faults/layout/spares.log"; then
    caught=$((caught + 1))
    echo "caught  $name: $(grep -m 1 -- "$pattern" "$report" | cut -c 1-160)"
  else
    missed=$((missed + 1))
    echo "MISSED  $name (exit $status), see $report"
  fi
}

plant() {
  local fault=$1
  python3 scripts/plant_fault.py "$fault" "$layout" "$faults/$fault.def" > "$faults/$fault.plant" 2>&1 \
    || { cat "$faults/$fault.plant" >&2; return 1; }
  sed -n 's/^target //p' "$faults/$fault.plant"
}

# LAYOUT
check layout "$layout"
real=$?
echo "layout  $(grep -m 1 '^\(PASS\|FAIL\|ERROR\)' "$faults/layout/spares.log" | cut -c 1-160)"
if [ ! -s "$faults/layout/spares.log" ] || grep -q '^ERROR' "$faults/layout/spares.log"; then
  echo "MISSED  every case, since the check cannot run on $layout"
  exit 1
fi

# CLUSTER REMOVED
# The real layout may already miss its reach somewhere, so the case asks for a reach that grew
# past the limit.
if target=$(plant spare_cluster_removed); then
  check cluster_removed "$faults/spare_cluster_removed.def"
  status=$?
  report=$faults/cluster_removed/spares.log
  worse=$(awk '/^FIGURE spare_(gate|flop)_reach_um / {
      if (FILENAME == ARGV[1]) before[$2] = $3
      else if ($3 + 0 > before[$2] + 0 && $3 + 0 > 30) print $2, "from", before[$2], "to", $3 }' \
    "$faults/layout/spares.log" "$report")
  if [ $status -ne 0 ] && grep -q '^FAIL spares:.*coverage over' "$report" && [ -n "$worse" ]; then
    caught=$((caught + 1))
    echo "caught  cluster_removed: $target; $(echo $worse)"
  else
    missed=$((missed + 1))
    echo "MISSED  cluster_removed (exit $status), see $report"
  fi
else
  missed=$((missed + 1))
  echo "MISSED  cluster_removed, not planted"
fi

# GATE INPUT FLOATING
if target=$(plant spare_input_floating); then
  gate=${target%% *}
  check input_floating "$faults/spare_input_floating.def"
  judge input_floating $? "^$gate: .*input ${target#* } floats"

  # The same layout with the gate on the used list passes as the real one does.
  echo "$gate" > "$faults/spares_used.txt"
  check used_floating "$faults/spare_input_floating.def" SPARES_USED="$faults/spares_used.txt"
  status=$?
  report=$faults/used_floating/spares.log
  if [ $status -eq $real ] && ! grep -q "^$gate:" "$report" \
    && [ "$(grep '^FAIL' "$report")" = "$(grep '^FAIL' "$faults/layout/spares.log")" ]; then
    caught=$((caught + 1))
    echo "passed  used_floating: $gate on the used list gives the layout's own verdict, $(grep -m 1 '^\(PASS\|FAIL\)' "$report" | cut -c 1-100)"
  else
    missed=$((missed + 1))
    echo "MISSED  used_floating (exit $status against $real), see $report"
  fi
else
  missed=$((missed + 2))
  echo "MISSED  input_floating and used_floating, not planted"
fi

# FLOP OFF ITS CHAIN
if target=$(plant spare_flop_off_chain); then
  check flop_off_chain "$faults/spare_flop_off_chain.def"
  judge flop_off_chain $? "^$target: .*SI from spare_[0-9]*_tie_"
else
  missed=$((missed + 1))
  echo "MISSED  flop_off_chain, not planted"
fi

echo "$caught passed, $missed failed"
test $missed -eq 0
