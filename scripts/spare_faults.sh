#!/bin/bash
set -u
layout=$1
faults=$2
used=${3:-}
make=${MAKE:-make}
caught=0
missed=0
rm -rf "$faults"
mkdir -p "$faults"
if [ -n "$used" ] && [ ! -r "$used" ]; then
  echo "MISSED  every case, since the used spare list $used cannot be read"
  exit 1
fi

# Run the spare check on one layout, its report kept in a folder of the case's own. Every case
# reads the given used list unless it brings its own.
check() {
  local name=$1 def=$2
  shift 2
  mkdir -p "$faults/$name"
  $make --no-print-directory spares CHECK_LAYOUT="${def%.def}" CHECKS_DIR="$faults/$name" SPARES_USED="$used" "$@" \
    > "$faults/$name.log" 2>&1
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

# The given list with one more spare taken, for a case's own run.
used_with() {
  local spare=$1 list=$faults/$2.used
  { [ -n "$used" ] && cat "$used"; echo "$spare"; } > "$list"
  echo "$list"
}

# USED SPARE WIRING
# A spare that no fix has taken is wired on a copy of the layout the way a fix would wire it,
# with one rule left broken, and is put on the case's used list. Its driven input goes onto a
# net between two logic gates, and its output takes that net's first gate input A.
wire_used() {
  local fault=$1
  if ! python3 - "$fault" "$layout" "$faults/$fault.def" "$used" > "$faults/$fault.plant" 2>&1 <<'EOF'
import re
import sys

fault, source, out, used_path = sys.argv[1:]
text = open(source).read()
used = set()
if used_path:
    used = {line.split()[0] for line in open(used_path) if line.split() and not line.startswith("#")}
LOGIC = re.compile(r"^(NAND|NOR|AND|OR|AOI|OAI|XOR|XNOR)\d")


def section(name):
    start = re.search(rf"^{name} (\d+) ;\n", text, flags=re.M)
    end = re.search(rf"^END {name}\b", text, flags=re.M)
    if not start or not end:
        sys.exit(f"no {name} section in {source}")
    return start, end


start, end = section("COMPONENTS")
masters = dict(re.findall(r"^\s+- (\S+) (\S+)", text[start.end():end.start()], flags=re.M))
start, end = section("PINS")
inputs = set(re.findall(r"^\s+- \S+ \+ NET (\S+) .*?\+ DIRECTION INPUT", text[start.end():end.start()], flags=re.M))
start, end = section("NETS")
nets = text[start.end():end.start()]
heads = {}
for found in re.finditer(r"^    - (\S+) ([^;]*?)(?=\s\+\s|;)", nets, flags=re.M):
    heads[found.group(1)] = re.findall(r"\( (\S+) (\S+) \)", found.group(2))


def plain(instance):
    return not instance.startswith("spare_") and LOGIC.match(masters.get(instance, ""))


def logic_net():
    for net, pins in heads.items():
        drivers = [instance for instance, pin in pins if pin == "Y" and plain(instance)]
        loads = [instance for instance, pin in pins if pin == "A" and plain(instance)]
        if drivers and loads:
            return net, loads[0]
    sys.exit(f"no net from one logic gate to another's input A in {source}")


def fresh(kind, pin):
    pattern = rf"^    - (spare_(\d+)_low_\d+) [^;]*?\( (spare_\2_{kind}(?:_\d+)?) {pin} \)"
    for found in re.finditer(pattern, nets, flags=re.M):
        if found.group(3) not in used:
            return found.group(3), found.group(1)
    sys.exit(f"no unused spare {kind} with its input {pin} on a tie in {source}")


def move(instance, pin, before, after):
    global nets
    found = re.search(rf"^    - {re.escape(before)} [^;]*;\n", nets, flags=re.M)
    statement, count = re.subn(rf" \( {re.escape(instance)} {pin} \)", "", found.group(0), count=1)
    if count != 1:
        sys.exit(f"{instance} {pin} is not on net {before}")
    nets = nets[:found.start()] + statement + nets[found.end():]
    if after is not None:
        found = re.search(rf"^    - {re.escape(after)} ", nets, flags=re.M)
        nets = nets[:found.end()] + f"( {instance} {pin} ) " + nets[found.end():]


added = []
net, load = logic_net()
if fault == "used_input_tied":
    spare, tie = fresh("nand2", "A")
    move(spare, "A", tie, net)
    move(load, "A", net, None)
    added.append(f"    - fault_{spare}_out ( {spare} Y ) ( {load} A ) + USE SIGNAL ;\n")
    print(f"target {spare} B")
elif fault == "used_output_unloaded":
    spare, tie = fresh("inv", "A")
    move(spare, "A", tie, net)
    print(f"target {spare} Y")
elif fault == "used_port_shared":
    ports = [port for port, pins in heads.items() if port in inputs and "clk" not in port and len(pins) > 1
             and all(instance == "PIN" or masters.get(instance, "").startswith("BUF") for instance, _ in pins)]
    if not ports:
        sys.exit(f"no input port net with a port buffer in {source}")
    spare, tie = fresh("buf", "A")
    move(spare, "A", tie, ports[0])
    move(load, "A", net, None)
    added.append(f"    - fault_{spare}_out ( {spare} Y ) ( {load} A ) + USE SIGNAL ;\n")
    print(f"target {spare} A {ports[0]}")
else:
    sys.exit(f"no used spare fault {fault}")

count = int(start.group(1)) + len(added)
with open(out, "w") as handle:
    handle.write(text[:start.start()] + f"NETS {count} ;\n" + nets + "".join(added) + text[end.start():])
EOF
  then
    cat "$faults/$fault.plant" >&2
    return 1
  fi
  sed -n 's/^target //p' "$faults/$fault.plant"
}

# SPARE FLOP UNDER A GATE
# An unused spare flop's clock pin leaves its net for the output of a clock gate of its own
# domain, the first that the net's buffers lead down to from the domain's root.
gate_spare() {
  if ! python3 - "$layout" "$faults/spare_flop_gated.def" "$used" > "$faults/spare_flop_gated.plant" 2>&1 <<'EOF'
import re
import sys

layout, out, used_path = sys.argv[1:]
text = open(layout).read()
used = set()
if used_path:
    used = {line.split()[0] for line in open(used_path) if line.split() and not line.startswith("#")}


def section(name):
    start = re.search(rf"^{name} (\d+) ;\n", text, flags=re.M)
    end = re.search(rf"^END {name}\b", text, flags=re.M)
    if not start or not end:
        sys.exit(f"no {name} section in {layout}")
    return start, end


start, end = section("COMPONENTS")
masters = dict(re.findall(r"^\s+- (\S+) (\S+)", text[start.end():end.start()], flags=re.M))
start, end = section("NETS")
nets = text[start.end():end.start()]
pins = {}
net_of = {}
for found in re.finditer(r"^    - (\S+) ([^;]*?)(?=\s\+\s|;)", nets, flags=re.M):
    pins[found.group(1)] = re.findall(r"\( (\S+) (\S+) \)", found.group(2))
    for connection in pins[found.group(1)]:
        net_of[connection] = found.group(1)


def driver(net):
    for instance, pin in pins.get(net, []):
        if instance != "PIN" and pin in ("Y", "GCLK"):
            return instance, pin
    return None


# Up from the spare's clock net through buffers to the root, then down to the first gate.
spares = sorted(name for name in masters if re.match(r"^spare_\d+_flop_\w+_\d+$", name) and name not in used)
for spare in spares:
    net = net_of.get((spare, "CLK"))
    for _ in range(64):
        source = driver(net) if net else None
        if source is None or source[0] == "PIN" or not masters[source[0]].startswith("BUF"):
            break
        net = net_of.get((source[0], "A"))
    if net is None or source is None or masters.get(source[0], "").startswith("ICG"):
        continue
    queue = [net]
    gates = []
    seen = set()
    while queue and not gates:
        net = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in sorted(pins.get(net, [])):
            master = masters.get(instance, "")
            if master.startswith("ICG") and pin == "CLK" and (instance, "GCLK") in net_of:
                gates.append(instance)
            elif master.startswith("BUF") and pin == "A" and (instance, "Y") in net_of:
                queue.append(net_of[(instance, "Y")])
    if gates:
        break
else:
    sys.exit(f"no unused spare flop whose clock root reaches a clock gate in {layout}")

gate = gates[0]
before = net_of[(spare, "CLK")]
after = net_of[(gate, "GCLK")]
found = re.search(rf"^    - {re.escape(before)} [^;]*;\n", nets, flags=re.M)
statement, count = re.subn(rf" \( {re.escape(spare)} CLK \)", "", found.group(0), count=1)
if count != 1:
    sys.exit(f"{spare} CLK is not on net {before}")
nets = nets[:found.start()] + statement + nets[found.end():]
found = re.search(rf"^    - {re.escape(after)} ", nets, flags=re.M)
nets = nets[:found.end()] + f"( {spare} CLK ) " + nets[found.end():]
print(f"target {spare} {gate}")
with open(out, "w") as handle:
    handle.write(text[:start.end()] + nets + text[end.start():])
EOF
  then
    cat "$faults/spare_flop_gated.plant" >&2
    return 1
  fi
  sed -n 's/^target //p' "$faults/spare_flop_gated.plant"
}

# LAYOUT
check layout "$layout"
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
# Unused, the gate breaks its tie. Used, it breaks the rule that every input of a used spare is
# driven, so both runs must fail on the floating input.
if target=$(plant spare_input_floating); then
  gate=${target%% *}
  check input_floating "$faults/spare_input_floating.def"
  judge input_floating $? "^$gate: .*input ${target#* } floats"

  check used_floating "$faults/spare_input_floating.def" SPARES_USED="$(used_with "$gate" used_floating)"
  judge used_floating $? "^$gate: .*input ${target#* } floats"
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

# FLOP UNDER A GATE
if target=$(gate_spare); then
  spare=${target%% *}
  check flop_gated "$faults/spare_flop_gated.def"
  judge flop_gated $? "^$spare: .*CLK below clock gate"
else
  missed=$((missed + 1))
  echo "MISSED  flop_gated, not planted"
fi

# USED SPARES
for fault in used_input_tied used_output_unloaded used_port_shared; do
  if target=$(wire_used $fault); then
    spare=${target%% *}
    pin=$(echo "$target" | cut -d ' ' -f 2)
    check $fault "$faults/$fault.def" SPARES_USED="$(used_with "$spare" $fault)"
    status=$?
    case $fault in
      used_input_tied) pattern="^$spare: .*input $pin on tie net" ;;
      used_output_unloaded) pattern="^$spare: .*output $pin drives nothing" ;;
      used_port_shared) pattern="^$spare: .*input $pin on port net .*also reaches" ;;
    esac
    judge $fault $status "$pattern"
  else
    missed=$((missed + 1))
    echo "MISSED  $fault, not planted"
  fi
done

echo "$caught passed, $missed failed"
test $missed -eq 0
