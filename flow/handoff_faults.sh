#!/bin/bash
set -u
views=$1
faults=$2
logs=$3
top=ribwort_mpcp
bare=flow/without_signoff.sh
caught=0
missed=0
mkdir -p "$faults"

# Each case gets a folder holding links to the real views, and its own copy of the one it spoils.
prepare() {
  local folder=$faults/$1
  rm -rf "$folder"
  mkdir -p "$folder/readback"
  for file in "$views"/$top*; do
    ln -s "$(realpath "$file")" "$folder/"
  done
  cp "$views/readback/netlist.ports" "$folder/readback/"
  echo "$folder"
}

spoil() {
  local folder=$1 name=$2
  rm "$folder/$name"
  cp "$views/$name" "$folder/$name"
}

judge() {
  local name=$1 pattern=$2 log=$faults/$1.log
  shift 2
  "$@" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "$pattern" "$log"; then
    caught=$((caught + 1))
    echo "caught  $name: $(grep -m 1 "$pattern" "$log")"
  else
    missed=$((missed + 1))
    echo "MISSED  $name (exit $status), see $log"
  fi
}

check_env() {
  echo HANDOFF_VIEWS=$1 HANDOFF_CHECK_DIR=$1/readback HANDOFF_DEF=$FLOW_OUT/final.def HANDOFF_SLACKS_DIR=$logs
}

# CONSTRAINTS
folder=$(prepare sdc_unmatched)
spoil "$folder" $top.func.SS.sdc
sed -i 's/get_ports pcs_tx_word\*/get_ports pcs_tx_wrd*/' "$folder/$top.func.SS.sdc"
judge sdc_unmatched "^FAIL handoff:" env $(check_env "$folder") HANDOFF_CHECK=sdc HANDOFF_MODE=func HANDOFF_CORNER=SS \
  HANDOFF_COMMITTED=constraints/func.sdc $bare $HANDOFF_TIMER flow/handoff_check.tcl

folder=$(prepare sdc_clock)
spoil "$folder" $top.func.SS.sdc
sed -i '/create_clock -name tod_clk/d' "$folder/$top.func.SS.sdc"
judge sdc_clock "^FAIL handoff:" env $(check_env "$folder") HANDOFF_CHECK=sdc HANDOFF_MODE=func HANDOFF_CORNER=SS \
  HANDOFF_COMMITTED=constraints/func.sdc $bare $HANDOFF_TIMER flow/handoff_check.tcl

folder=$(prepare sdc_sourced)
spoil "$folder" $top.func.SS.sdc
sed -i '1i source /opt/signoff/sdc.tcl' "$folder/$top.func.SS.sdc"
judge sdc_sourced "^FAIL handoff:" env $(check_env "$folder") HANDOFF_CHECK=sdc HANDOFF_MODE=func HANDOFF_CORNER=SS \
  HANDOFF_COMMITTED=constraints/func.sdc $bare $HANDOFF_TIMER flow/handoff_check.tcl

# The resolution check, on a file whose core_clk inputs arrive 30 ps early.
folder=$(prepare sdc_offset)
spoil "$folder" $top.func.SS.sdc
awk '/^set_input_delay -clock core_clk -max/ { $5 = sprintf("%.3f", $5 - 30) } { print }' "$views/$top.func.SS.sdc" \
  > "$folder/$top.func.SS.sdc"
cp "$logs/func.SS.slacks" "$folder/func.SS.slacks"
judge sdc_offset "^FAIL handoff_sdc:" env HANDOFF_MODE=func HANDOFF_CORNER=SS HANDOFF_SPEF=$views/$top.spef \
  HANDOFF_SDC_OUT=$folder/$top.func.SS.sdc HANDOFF_SLACKS=$folder/func.SS.slacks HANDOFF_SDC_VERIFY=1 \
  $bare $FLOW_RUN flow/handoff_sdc.tcl

# ABSTRACT
folder=$(prepare lef_obstruction)
spoil "$folder" $top.lef
awk '/^  OBS/ { obs = 1 } obs && /^    LAYER / { skip = ($2 == "M5") } obs && /^  END/ { obs = 0; skip = 0 } !skip { print }' \
  "$views/$top.lef" > "$folder/$top.lef"
judge lef_obstruction "^FAIL handoff:" env $(check_env "$folder") HANDOFF_CHECK=lef $HANDOFF_READER flow/handoff_check.tcl

folder=$(prepare lef_layer)
spoil "$folder" $top.lef
awk '/^  PIN fab_tlast$/ { pin = 1 } pin && /LAYER M4/ { sub(/M4/, "M6") } pin && /^  END fab_tlast/ { pin = 0 } { print }' \
  "$views/$top.lef" > "$folder/$top.lef"
judge lef_layer "^FAIL handoff:" env $(check_env "$folder") HANDOFF_CHECK=lef $HANDOFF_READER flow/handoff_check.tcl

folder=$(prepare lef_supply)
spoil "$folder" $top.lef
awk '/^  PIN VSS$/ { pin = 1 } pin && /^ *RECT / && !dropped { dropped = 1; next } /^  END VSS/ { pin = 0 } { print }' \
  "$views/$top.lef" > "$folder/$top.lef"
judge lef_supply "^FAIL handoff:" env $(check_env "$folder") HANDOFF_CHECK=lef $HANDOFF_READER flow/handoff_check.tcl

# MODELS
# The model as the layout tool wrote it, before its clock-to-output and clock tree arcs are
# derated, against the flat timing that handoff-compare wrote.
folder=$(prepare model_underated)
spoil "$folder" ${top}_func_SS.lib
cp "$logs/written/${top}_func_SS.lib" "$folder/${top}_func_SS.lib"
cp "$views/compare/flat_func_SS.txt" "$views/compare/layout_func_SS.txt" "$folder/"
judge model_underated "^FAIL handoff_tables:" bash -c "
  env $(check_env "$folder") HANDOFF_CORNER=SS HANDOFF_MODE=func HANDOFF_COMPARE=model \
    HANDOFF_COMPARE_OUT=$folder/model_func_SS.txt $HANDOFF_TIMER flow/handoff_compare.tcl || exit 2
  python3 flow/handoff_tables.py compare $folder func_SS > /dev/null"

# The slow model delivered as the fast one, against the fast corner's flat timing.
folder=$(prepare model_corner)
spoil "$folder" ${top}_func_FF.lib
cp "$views/${top}_func_SS.lib" "$folder/${top}_func_FF.lib"
cp "$views/compare/flat_func_FF.txt" "$views/compare/layout_func_FF.txt" "$folder/"
judge model_corner "^FAIL handoff_tables:" bash -c "
  env $(check_env "$folder") HANDOFF_CORNER=FF HANDOFF_MODE=func HANDOFF_COMPARE=model \
    HANDOFF_COMPARE_OUT=$folder/model_func_FF.txt $HANDOFF_TIMER flow/handoff_compare.tcl || exit 2
  python3 flow/handoff_tables.py compare $folder func_FF > /dev/null"

# A functional model without the arcs of scan_out[5], whose bound then has no figure to correct.
folder=$(prepare model_bound)
spoil "$folder" ${top}_func_SS.lib
python3 - "$views/${top}_func_SS.lib" "$folder/${top}_func_SS.lib" <<'END'
import re, sys
text = open(sys.argv[1]).read()
start = text.index('pin("scan_out[5]")')
end = text.index("\n    pin(", start)
body = re.sub(r"\n      timing\(\) \{.*?\n      \}", "", text[start:end], flags=re.S)
open(sys.argv[2], "w").write(text[:start] + body + text[end:])
END
cp "$views/compare/flat_func_SS.txt" "$views/compare/layout_func_SS.txt" "$folder/"
judge model_bound "^FAIL handoff_tables:" bash -c "
  env $(check_env "$folder") HANDOFF_CORNER=SS HANDOFF_MODE=func HANDOFF_COMPARE=model \
    HANDOFF_COMPARE_OUT=$folder/model_func_SS.txt $HANDOFF_TIMER flow/handoff_compare.tcl || exit 2
  python3 flow/handoff_tables.py compare $folder func_SS > /dev/null"

# SUPPLY NETLIST
# One cell's VDD connection left out, and one register's data input tied to its own output.
folder=$(prepare pg_supply)
spoil "$folder" $top.pg.v
awk '!done && /^    \.VDD\(VDD\),$/ { done = 1; next } { print }' "$views/$top.pg.v" > "$folder/$top.pg.v"
judge pg_supply "^FAIL handoff_pg:" python3 flow/handoff_pg.py "$folder/$top.pg.v" "$views/$top.v" "$FLOW_OUT/final.def"

folder=$(prepare pg_logic)
spoil "$folder" $top.pg.v
awk '!done && previous ~ /^    \.QN\(/ && /^    \.D\(/ {
       net = previous; sub(/^    \.QN\(/, "", net); sub(/\),$/, "", net)
       print "    .D(" net "),"; done = 1; previous = $0; next }
     { previous = $0; print }' "$views/$top.pg.v" > "$folder/$top.pg.v"
judge pg_logic "^FAIL handoff_pg:" python3 flow/handoff_pg.py "$folder/$top.pg.v" "$views/$top.v" "$FLOW_OUT/final.def"

# The first cell's name given to a new wire as well.
folder=$(prepare pg_name)
spoil "$folder" $top.pg.v
python3 - "$views/$top.pg.v" "$folder/$top.pg.v" <<'END'
import re, sys
text = open(sys.argv[1]).read()
cell = re.search(r"^\s+\w+ (\w+) \(\.", text, re.M).group(1)
start = re.search(r"^\s*wire ", text, re.M).start()
open(sys.argv[2], "w").write(text[:start] + f" wire {cell};\n" + text[start:])
END
judge pg_name "^FAIL handoff_pg:" python3 flow/handoff_pg.py "$folder/$top.pg.v" "$views/$top.v" "$FLOW_OUT/final.def"

# HOLD TABLE
folder=$(prepare hold_table)
grep -v '^TT *capture' "${HANDOFF_HOLD_TABLE}" > "$folder/hold_buffers.table"
judge hold_table "^FAIL handoff_tables:" python3 flow/handoff_tables.py holds "$folder/hold_buffers.table" \
  "$FLOW_OUT/final.def" "$folder/tally" $HANDOFF_LEFS

# A hold buffer renamed as a spare, which the tally would leave out of both its count and its base.
folder=$(prepare hold_spare)
sed -E '0,/^ *- hold[0-9]+ /s/^( *- )(hold[0-9]+ )/\1spare_\2/' "$FLOW_OUT/final.def" > "$folder/final.def"
judge hold_spare "^FAIL handoff_tables:" python3 flow/handoff_tables.py holds "${HANDOFF_HOLD_TABLE}" \
  "$folder/final.def" "$folder/tally" $HANDOFF_LEFS
rm -f "$folder/final.def"

# MASK LAYERS
# Copies of the reference GDS with one shape added at the die's centre: on poly, which must fail,
# and on M3, which must pass with M3 alone listed.
if [ -n "${HANDOFF_MASK_REFERENCE:-}" ]; then
  folder=$faults/mask_layers
  rm -rf "$folder"
  mkdir -p "$folder"
  for planted in poly:7 metal:30; do
    $PYTHON_EXE - "$HANDOFF_MASK_REFERENCE" "$folder/${planted%:*}.gds" "${planted#*:}" <<'END'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
centre = top.bbox().center()
top.shapes(layout.layer(int(sys.argv[3]), 0)).insert(db.Box(centre.x, centre.y, centre.x + 400, centre.y + 200))
layout.write(sys.argv[2])
END
  done
  judge mask_poly "^FAIL mask_layers:" $PYTHON_EXE flow/mask_layers.py "$HANDOFF_MASK_REFERENCE" "$folder/poly.gds" \
    "$folder/poly.list"

  $PYTHON_EXE flow/mask_layers.py "$HANDOFF_MASK_REFERENCE" "$folder/metal.gds" "$folder/metal.list" > "$faults/mask_metal.log" 2>&1
  status=$?
  listed=$(grep -E '^[0-9]+/[0-9]+ ' "$folder/metal.list" 2>/dev/null | cut -d' ' -f1 | tr '\n' ' ')
  if [ $status -eq 0 ] && [ "$listed" = "30/0 " ]; then
    caught=$((caught + 1))
    echo "passed  mask_metal: $(grep '^30/0 ' "$folder/metal.list")"
  else
    missed=$((missed + 1))
    echo "MISSED  mask_metal (exit $status, layers $listed), see $faults/mask_metal.log"
  fi
  rm -f "$folder"/*.gds
else
  echo "mask layers: this layout has no reference GDS, so no mask case runs"
fi

echo "$caught passed, $missed failed"
test $missed -eq 0
