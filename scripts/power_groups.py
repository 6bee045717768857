import argparse
import collections
import json
import os
import re
import sys

from netlist import Nets, fail, unescape

CLOCK_PORTS = ["core_clk", "fab_clk", "tod_clk", "apb_clk"]
MACROS = ("dual_clock_ram_128x64", "fakeram_256x64")
OUTPUT_PINS = {"Y", "GCLK", "QN", "CON", "SN", "L", "H", "rd_data", "rd_out"}
CLOCK_PINS = {"CLK", "clk", "rd_clk", "wr_clk"}
CELL = re.compile(r"^([A-Z0-9]+?)(x\w+)?_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_MUX = "OA222"
TRAILING_INDEX = re.compile(r"(\[\d+\])+$")
FIGURES = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw")


# NETLIST
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read netlist {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    bodies = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S)
    if len(bodies) != 1:
        fail(f"{path} holds {len(bodies)} modules, expected one flat module")

    cells, outputs, aliases = {}, set(), []
    for statement in bodies[0].split(";")[1:]:
        statement = statement.strip()
        if not statement or statement.startswith("wire"):
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            if head == "output":
                outputs.update(port_bits(statement))
            continue
        if head == "assign":
            match = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
            if not match:
                fail(f"unparsed assignment: {statement[:80]}")
            aliases.append((unescape(match.group(1)), unescape(match.group(2))))
            continue
        match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, flags=re.S)
        if not match:
            fail(f"unparsed statement: {statement[:80]}")
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", match.group(3)):
            nets = [unescape(net.strip()) for net in connection.strip("{}").split(",") if net.strip()]
            pins[pin] = [net for net in nets if "'" not in net]
        cells[unescape(match.group(2))] = (match.group(1), pins)
    if not cells:
        fail(f"{path} has no cell instances")
    return cells, outputs, aliases


def port_bits(statement):
    words = statement.replace(",", " ").split()[1:]
    width = next((word for word in words if word.startswith("[")), None)
    names = [word for word in words if not word.startswith("[")]
    if not width:
        return names
    high, low = (int(value) for value in width[1:-1].split(":"))
    return [f"{name}[{bit}]" for name in names for bit in range(min(high, low), max(high, low) + 1)]


class Design:
    def __init__(self, path):
        self.cells, outputs, aliases = read_netlist(path)
        nets = Nets(aliases)
        self.outputs = {nets.find(name) for name in outputs}
        self.loads = collections.defaultdict(list)
        self.drivers = {}
        for name, (master, pins) in self.cells.items():
            for pin, connected in pins.items():
                for net in connected:
                    net = nets.find(net)
                    if pin in OUTPUT_PINS:
                        self.drivers[net] = name
                    else:
                        self.loads[net].append((name, pin))
        self.find = nets.find

    def kind(self, name):
        master = self.cells[name][0]
        if master.startswith(MACROS):
            return "macro"
        if master.startswith("ICG"):
            return "gate"
        if "CLK" in self.cells[name][1]:
            return "flop"
        return "logic"

    def output_nets(self, name):
        pins = self.cells[name][1]
        return [self.find(net) for pin in pins if pin in OUTPUT_PINS for net in pins[pin]]

    def input_nets(self, name):
        pins = self.cells[name][1]
        return [self.find(net) for pin in pins if pin not in OUTPUT_PINS for net in pins[pin]]


def unit_of(name):
    if "." not in name:
        return None
    return name.split(".", 1)[0]


# CLOCK TREE
# Every cell that passes a functional clock on, from the port to the register and memory clock
# pins, is a clock cell. Levels count from the clock mux, which stands at level 0. Synthesis maps
# each clock mux to an OA222 cell.
class Tree:
    def __init__(self, design):
        self.domain, self.depth = {}, {}
        self.children = collections.defaultdict(list)
        self.sinks = {}
        mux_depth = {}
        for port in CLOCK_PORTS:
            stack = [(design.find(port), None, 0, None)]
            while stack:
                net, parent, depth, gate = stack.pop()
                for name, pin in design.loads[net]:
                    kind = design.kind(name)
                    if pin in CLOCK_PINS and kind in ("flop", "macro"):
                        self.sinks[(name, pin)] = (port, gate, parent)
                        if parent:
                            self.children[parent].append((name, pin))
                        continue
                    passes = kind == "gate" and pin == "CLK" or kind == "logic" and (
                        len(design.input_nets(name)) == 1 or design.cells[name][0].startswith(CLOCK_MUX))
                    if not passes:
                        fail(f"the {port} tree reaches {name}/{pin}, which is neither a buffer, the mux, a gate nor a sink")
                    if name in self.domain:
                        continue
                    if len(design.input_nets(name)) > 1 and kind == "logic":
                        mux_depth[port] = depth
                    self.domain[name], self.depth[name] = port, depth
                    if parent:
                        self.children[parent].append(name)
                    below = name if kind == "gate" else gate
                    for out in design.output_nets(name):
                        stack.append((out, name, depth + 1, below))
            if port not in mux_depth:
                fail(f"no clock mux found on the {port} tree")
        self.level = {name: depth - mux_depth[self.domain[name]] for name, depth in self.depth.items()}

    def sinks_below(self, name):
        found, stack = [], [name]
        while stack:
            node = stack.pop()
            for child in self.children.get(node, []):
                (found.append if isinstance(child, tuple) else stack.append)(child)
        return found

    def cells_below(self, name):
        found, stack = [], [name]
        while stack:
            node = stack.pop()
            for child in self.children.get(node, []):
                if not isinstance(child, tuple):
                    found.append(child)
                    stack.append(child)
        return found


# POWER
def read_power(path):
    power = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} does not start with the per-instance power header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unparsed line in {path}: {line[:80]}")
        try:
            power[fields[0]] = (fields[1], *(float(value) * 1e3 for value in fields[2:]))
        except ValueError:
            fail(f"unparsed power in {path}: {line[:80]}")
    return power


def read_registers(path):
    sources = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in lines:
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unparsed line in {path}: {line[:80]}")
        if fields[1] == "kept":
            sources[fields[2]] = fields[0]
    return sources


def read_counts(path):
    cycles, counts, conditions = {}, {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in lines:
        fields = line.split()
        if fields[:1] == ["cycles"] and len(fields) == 3:
            cycles[fields[1]] = int(fields[2])
        elif fields[:1] == ["group"] and len(fields) == 7:
            counts[fields[1]] = (fields[2], *(int(value) for value in fields[3:]))
        elif fields[:1] == ["condition"] and len(fields) == 4:
            conditions[fields[1]] = (int(fields[2]), int(fields[3]))
        elif fields:
            fail(f"unparsed line in {path}: {line[:80]}")
    if set(cycles) != set(CLOCK_PORTS) or not counts:
        fail(f"{path} lacks the clock cycles or the group counts")
    return cycles, counts, conditions


# The sign-off power run's own activity, in transitions a second on each pin, over its workload.
def read_signoff_activity(path, report):
    rates = {}
    try:
        lines = open(path).read().splitlines()
        seconds = float(json.load(open(report))["checks"]["power"]["figures"]["workload_ns"]["value"]) * 1e-9
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the sign-off activity {path} with the run length of {report}: {error}")
    for line in lines:
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line)
        if match:
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not all(port in rates for port in CLOCK_PORTS):
        fail(f"{path} has no activity on the clock ports")
    cycles = {port: rates[port] * seconds / 2 for port in CLOCK_PORTS}
    return rates, seconds, cycles


# GROUPS
# A gated group is every register below one clock gate. A free register is grouped with the
# other bits of its RTL register. Spare flops have no RTL register and form a group per domain.
# Their data input must be tied low, since the activity run has no spares and counts them as still.
def register_groups(design, tree, sources):
    groups = collections.OrderedDict()
    for (name, pin), (domain, gate, parent) in sorted(tree.sinks.items()):
        if design.kind(name) != "flop":
            continue
        if gate:
            key, kind = gate, "gated"
        elif name.startswith("spare_"):
            key, kind = f"spare flops ({domain})", "spare"
            tie = design.drivers.get(design.find(design.cells[name][1]["D"][0]))
            if not tie or not design.cells[tie][0].startswith("TIELO"):
                fail(f"spare flop {name} takes its data from {tie}, not from a tie cell")
        elif name in sources:
            key, kind = TRAILING_INDEX.sub("", sources[name]), "free"
        else:
            fail(f"register {name} is in neither the register record nor the spares")
        group = groups.setdefault(key, {"key": key, "kind": kind, "domain": domain, "flops": [], "bits": []})
        if group["domain"] != domain:
            fail(f"group {key} spans {group['domain']} and {domain}")
        group["flops"].append(name)
        if kind != "spare":
            group["bits"].append(sources.get(name) or fail(f"gated register {name} is not in the register record"))
    return groups


def write_groups(groups, path):
    with open(path, "w") as out:
        for index, (key, group) in enumerate(groups.items()):
            if group["kind"] == "spare":
                continue
            clock = f"{key}.GCLK" if group["kind"] == "gated" else group["domain"]
            out.write(f"g{index}\t{key}\t{group['kind']}\t{group['domain']}\t{clock}\t{' '.join(group['bits'])}\n")


# Synthesis names each register after the cell it inferred. One with an enable (DFFE, SDFFE) loads
# under a condition, and one without loads in every cycle.
def load_kind(flops):
    kinds = {"condition" if re.search(r"\$_S?DFFE_", name) else "spare" if name.startswith("spare_") else "none"
             for name in flops}
    return kinds.pop() if len(kinds) == 1 else "mixed"


# LOGIC BY OWNER
# A logic cell belongs to the owners of the registers, memories or clock gates that it feeds, in
# equal shares. A cell that feeds none of them takes the owners of the registers that feed it, and
# a cell with neither (ports, unused spares) goes to the top. With units as owners, a logic cell
# named in a unit is that unit's own.
def logic_owners(design, tree, owner):
    def ends(name, forward):
        nets = design.output_nets(name) if forward else design.input_nets(name)
        found, further = set(), []
        for net in nets:
            if forward:
                if net in design.outputs:
                    found.add("top")
                neighbours = [cell for cell, pin in design.loads[net]]
            else:
                neighbours = [design.drivers[net]] if net in design.drivers else []
            for cell in neighbours:
                if cell in owner:
                    found.add(owner[cell])
                elif cell in tree.domain:
                    found.add(unit_of(cell) or "top")
                elif design.kind(cell) == "logic":
                    further.append(cell)
        return found, further

    # A loop through logic would leave a cell open on the stack, so an open cell adds nothing.
    owners = {}
    for forward in (True, False):
        memo, opened = {}, {}
        for start in design.cells:
            if start in owner or start in tree.domain or start in memo:
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in memo or (name in opened and not expanded):
                    continue
                if expanded:
                    found, further = opened[name]
                    for cell in further:
                        found |= memo.get(cell, set())
                    memo[name] = frozenset(found)
                else:
                    opened[name] = ends(name, forward)
                    stack.append((name, True))
                    stack.extend((cell, False) for cell in opened[name][1] if cell not in memo)
        for name, found in memo.items():
            if name not in owners and found:
                owners[name] = sorted(found)
    for name in design.cells:
        if name not in owner and name not in tree.domain and name not in owners:
            owners[name] = ["top"]
    return owners


# The drive in a cell's name, as in x1, xp67, x1p5 or x6f.
def drive(size):
    match = re.fullmatch(r"x(p?)(\d+)(?:p(\d+))?[A-Za-z]*", size or "x0") or fail(f"unparsed drive {size}")
    if match.group(1):
        return float(f"0.{match.group(2)}")
    return float(f"{match.group(2)}.{match.group(3) or 0}")


def smallest_drives(path):
    smallest = {}
    try:
        names = [line.split()[1] for line in open(path) if line.startswith("MACRO ")]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for name in names:
        match = CELL.match(name)
        if match:
            smallest[match.group(1)] = min(smallest.get(match.group(1), float("inf")), drive(match.group(2)))
    if not smallest:
        fail(f"{path} names no kit cell")
    return smallest


# TABLES
def write_table(path, header, rows):
    with open(path, "w") as out:
        out.write("\t".join(header) + "\n")
        for row in rows:
            out.write("\t".join(f"{value:.4f}" if isinstance(value, float) else str(value) for value in row) + "\n")


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of a routed layout by class, unit, gate, register and level.")
    parser.add_argument("netlist", help="the routed layout's flat netlist")
    parser.add_argument("registers", help="synthesis' register record")
    parser.add_argument("--groups", help="write the register groups for the activity run here and stop")
    parser.add_argument("--power", help="per-instance power table of the sign-off power run")
    parser.add_argument("--report", help="the sign-off report whose split the sums must meet")
    parser.add_argument("--counts", help="clock and data activity of each group from the workload")
    parser.add_argument("--signoff-activity", help="the sign-off power run's activity, set beside the run's own")
    parser.add_argument("--kit-lef", help="the kit's cell LEF, whose smallest drive of each function is its unsized cell")
    parser.add_argument("--out", help="folder for the tables")
    parser.add_argument("--tolerance", type=float, default=0.001, help="largest difference to the report, in mW")
    options = parser.parse_args()

    design = Design(options.netlist)
    tree = Tree(design)
    sources = read_registers(options.registers)
    groups = register_groups(design, tree, sources)
    if options.groups:
        write_groups(groups, options.groups)
        print(f"{len(groups)} register groups, {sum(group['kind'] == 'gated' for group in groups.values())} of them gated")
        return
    if not (options.power and options.out):
        fail("give --power and --out, or --groups")
    if options.signoff_activity and not options.report:
        fail("the sign-off activity needs the report, which gives its run length")
    power = read_power(options.power)
    os.makedirs(options.out, exist_ok=True)

    # CLASSES
    standard = {}
    for name, (cell, internal, switching, leakage, total) in power.items():
        if cell.startswith(MACROS) or PHYSICAL.match(cell):
            continue
        if name not in design.cells or design.cells[name][0] != cell:
            fail(f"{name} ({cell}) of the power table is not in the netlist as such")
        standard[name] = (cell, internal, switching, leakage, total)
    missing = [name for name, (master, pins) in design.cells.items()
               if name not in standard and not master.startswith(MACROS) and not PHYSICAL.match(master)]
    if missing:
        fail(f"{len(missing)} netlist cells have no power, among them {missing[0]}")

    def group_of(name):
        if name in tree.domain:
            return "clock"
        return "sequential" if design.kind(name) == "flop" else "combinational"

    split = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, *values) in standard.items():
        row = split[group_of(name)]
        row[0] += 1
        for column, value in enumerate(values):
            row[column + 1] += value
    total = sum(row[4] for row in split.values())
    rows = [[group, *split[group], percent(split[group][4], total)] for group in ("clock", "sequential", "combinational")]
    rows.append(["standard cells", sum(row[1] for row in rows), sum(row[2] for row in rows), sum(row[3] for row in rows),
                 sum(row[4] for row in rows), total, 100.0])
    write_table(f"{options.out}/split.tsv", ["group", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"], rows)
    print(f"standard cells {total:.3f} mW, goal at 85% {int(total * 0.85 * 100) / 100:.2f} mW")
    mismatch = False
    if options.report:
        try:
            figures = json.load(open(options.report))["figures"]
            reported = {figure: float(figures[figure]) for figure in FIGURES}
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read the split from {options.report}: {error}")
    for group, figure in zip(("clock", "sequential", "combinational"), FIGURES):
        line = f"{group:14s} {split[group][4]:8.4f} mW"
        if options.report:
            difference = split[group][4] - reported[figure]
            line += f"  report {reported[figure]:8.4f} mW  difference {difference:+.4f} mW"
            mismatch |= abs(difference) > options.tolerance
        print(line)

    # UNITS
    owner = {}
    for name in standard:
        if name in tree.domain:
            continue
        unit = unit_of(name)
        if unit:
            owner[name] = unit
        elif design.kind(name) == "flop":
            owner[name] = "spares"
    for name, (master, pins) in design.cells.items():
        if master.startswith(MACROS):
            owner[name] = unit_of(name) or "top"
    shares = logic_owners(design, tree, owner)
    units = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0, 0])
    for name, (cell, internal, switching, leakage, value) in standard.items():
        if name in tree.domain:
            below = tree.sinks_below(name) or fail(f"clock cell {name} drives no register")
            for sink, pin in below:
                units[owner[sink]][0] += value / len(below)
        elif name in owner:
            units[owner[name]][1] += value
            units[owner[name]][3] += 1
        else:
            for unit in shares[name]:
                units[unit][2] += value / len(shares[name])
            if len(shares[name]) == 1:
                units[shares[name][0]][4] += 1
    rows = sorted(([unit, *values, sum(values[:3]), percent(sum(values[:3]), total)] for unit, values in units.items()),
                  key=lambda row: -row[6])
    write_table(f"{options.out}/units.tsv", ["unit", "clock_mw", "sequential_mw", "combinational_mw", "registers",
                                            "logic_cells_own", "total_mw", "share_pct"], rows)

    # ACTIVITY
    cycles, counts, conditions = read_counts(options.counts) if options.counts else ({}, {}, {})
    write_table(f"{options.out}/conditions.tsv", ["condition", "cycles", "high", "activity_pct"],
                [[label, total_cycles, high, percent(high, total_cycles)] for label, (total_cycles, high) in conditions.items()])

    # A gated register changes only on a pulse of its gate, and a free one at most once a cycle.
    def activity(index, group):
        if group["kind"] == "spare":
            return (100.0, 0.0, 0.0) if cycles else ("", "", "")
        if not counts:
            return "", "", ""
        key = f"g{index}"
        if key not in counts:
            fail(f"the activity run has no count for group {key}")
        name, domain_cycles, clocked, changed, toggles = counts[key]
        if name != group["key"] or domain_cycles != cycles[group["domain"]]:
            fail(f"group {key} of the activity run is {name} on {domain_cycles} cycles, not {group['key']}")
        if group["kind"] == "free":
            clocked = domain_cycles
        if changed > clocked or toggles < changed:
            fail(f"group {name} changed in {changed} cycles with {toggles} toggles but was clocked in {clocked}")
        return (percent(clocked, domain_cycles), percent(changed, domain_cycles),
                percent(toggles, domain_cycles * len(group["flops"])))

    signoff = read_signoff_activity(options.signoff_activity, options.report) if options.signoff_activity else None

    def signoff_rates(group):
        if not signoff:
            return "", ""
        rates, seconds, domain_cycles = signoff
        pins = [f"{name}.QN" for name in group["flops"]]
        if group["kind"] == "gated":
            pins.append(f"{group['key']}.GCLK")
        missing = [pin for pin in pins if pin not in rates]
        if missing:
            fail(f"the sign-off activity has nothing on {missing[0]}")
        cycles_run = domain_cycles[group["domain"]]
        toggles = sum(rates[pin] for pin in pins[:len(group["flops"])]) * seconds
        clock = rates[pins[-1]] * seconds / 2 if group["kind"] == "gated" else cycles_run
        return percent(clock, cycles_run), percent(toggles, cycles_run * len(group["flops"]))

    # TREE SHARE
    # Each clock cell's power is spread evenly over the clock pins below it.
    share, leaf = collections.defaultdict(float), {}
    for name in tree.domain:
        below = tree.sinks_below(name)
        for sink in below:
            share[sink[0]] += standard[name][4] / len(below)
        for child in tree.children[name]:
            if isinstance(child, tuple):
                leaf[child[0]] = standard[name][4] / len(below)

    # LOGIC BY GROUP
    group_of_cell = {name: key for key, group in groups.items() for name in group["flops"]}
    group_of_cell.update({name: key for key, group in groups.items() if group["kind"] == "gated" for name in [key]})
    group_of_cell.update({name: "memory" for name, (master, pins) in design.cells.items() if master.startswith(MACROS)})
    logic = collections.defaultdict(float)
    for name, owners in logic_owners(design, tree, group_of_cell).items():
        if name in standard:
            for key in owners:
                logic[key] += standard[name][4] / len(owners)

    # GATES AND REGISTER GROUPS
    gate_rows, free_rows = [], []
    for index, (key, group) in enumerate(groups.items()):
        flops = group["flops"]
        register_mw = sum(standard[name][4] for name in flops)
        tree_mw = sum(share[name] for name in flops)
        leaf_mw = sum(leaf[name] for name in flops)
        clock_pct, data_pct, toggle_pct = activity(index, group)
        signoff_clock_pct, signoff_toggle_pct = signoff_rates(group)
        if group["kind"] == "gated":
            below = tree.cells_below(key)
            gate_rows.append([key, group["domain"], len(flops), register_mw, standard[key][4],
                              sum(standard[name][4] for name in below), len(below), tree.level[key], tree_mw,
                              register_mw + standard[key][4] + sum(standard[name][4] for name in below),
                              logic[key], clock_pct, data_pct, toggle_pct, signoff_clock_pct, signoff_toggle_pct])
        else:
            load = load_kind(flops)
            if key in conditions:
                load_pct = percent(conditions[key][1], conditions[key][0])
            else:
                load_pct = 100.0 if load == "none" and counts else ""
            free_rows.append([key, group["domain"], len(flops), load, register_mw, leaf_mw, tree_mw,
                              register_mw + tree_mw, logic[key], clock_pct, load_pct, data_pct, toggle_pct,
                              signoff_toggle_pct])
    gate_rows.sort(key=lambda row: -row[9])
    free_rows.sort(key=lambda row: -row[4])
    if cycles:
        print(f"domain cycles: {', '.join(f'{port} {cycles[port]}' for port in CLOCK_PORTS)}")
    write_table(f"{options.out}/gates.tsv", ["gate", "domain", "registers", "registers_mw", "gate_mw", "tree_below_mw",
                                            "tree_below_cells", "level", "tree_share_mw", "gated_mw", "logic_mw",
                                            "clock_activity_pct", "data_activity_pct", "toggle_rate_pct",
                                            "signoff_clock_activity_pct", "signoff_toggle_rate_pct"], gate_rows)
    write_table(f"{options.out}/ungated.tsv", ["group", "domain", "registers", "load", "registers_mw", "leaf_mw",
                                              "tree_share_mw", "total_mw", "logic_mw", "clock_activity_pct",
                                              "load_activity_pct", "data_activity_pct", "toggle_rate_pct",
                                              "signoff_toggle_rate_pct"],
                free_rows)
    gated_mw = sum(row[3] for row in gate_rows)
    free_mw = sum(row[4] for row in free_rows)
    print(f"registers below gates {sum(row[2] for row in gate_rows)}, {gated_mw:.3f} mW; "
          f"free {sum(row[2] for row in free_rows)}, {free_mw:.3f} mW")

    # TREE BY LEVEL
    levels = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    for name, level in tree.level.items():
        cell, internal, switching, leakage, value = standard[name]
        row = levels[(tree.domain[name], level)]
        row[1 if design.kind(name) == "gate" else 0] += 1
        row[2] += internal
        row[3] += switching
        row[4] += leakage
        row[5] += value
    rows = [[domain, level, *values] for (domain, level), values in sorted(levels.items(),
                                                                         key=lambda item: (CLOCK_PORTS.index(item[0][0]), item[0][1]))]
    write_table(f"{options.out}/tree_levels.tsv", ["domain", "level", "buffers", "gates", "internal_mw", "switching_mw",
                                                  "leakage_mw", "total_mw"], rows)

    # CELLS BY FUNCTION
    functions = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, *values) in standard.items():
        match = CELL.match(cell) or fail(f"{name} is a {cell}, not a kit cell")
        row = functions[(match.group(1), group_of(name))]
        row[0] += 1
        for column, value in enumerate(values):
            row[column + 1] += value
    write_table(f"{options.out}/cells.tsv", ["function", "group", "cells", "internal_mw", "switching_mw", "leakage_mw",
                                            "total_mw"],
                sorted(([*key, *values] for key, values in functions.items()), key=lambda row: -row[6]))

    # THRESHOLD VOLTAGE AND SIZE
    smallest = smallest_drives(options.kit_lef) if options.kit_lef else {}
    flavours = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, value) in standard.items():
        match = CELL.match(cell) or fail(f"{name} is a {cell}, not a kit cell")
        size = ""
        if smallest:
            if match.group(1) not in smallest:
                fail(f"{cell} is not in the kit's cell list")
            size = "upsized" if drive(match.group(2)) > smallest[match.group(1)] else "smallest"
        row = flavours[(match.group(3), group_of(name), size)]
        row[0] += 1
        row[1] += leakage
        row[2] += internal
        row[3] += switching
        row[4] += value
    rows = [[*key, *flavours[key]] for key in sorted(flavours, key=lambda key: (("R", "L", "SL").index(key[0]),
                                                                               ("clock", "sequential", "combinational").index(key[1]),
                                                                               key[2]))]
    write_table(f"{options.out}/vt.tsv", ["vt", "group", "size", "cells", "leakage_mw", "internal_mw", "switching_mw",
                                         "total_mw"], rows)
    for flavour in ("R", "L", "SL"):
        picked = [values for (vt, group, size), values in flavours.items() if vt == flavour]
        print(f"{flavour:2s} {sum(row[0] for row in picked):6d} cells, leakage {sum(row[1] for row in picked) * 1e3:7.2f} uW")

    if mismatch:
        print(f"FAIL power groups: a sum differs from the report by more than {options.tolerance} mW")
        sys.exit(1)
    print(f"PASS power groups: tables in {options.out}")


if __name__ == "__main__":
    main()
