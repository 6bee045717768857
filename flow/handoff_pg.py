import re
import sys

SUPPLIES = {"VDD": "VDD", "VSS": "VSS"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def fail(message):
    print(f"FAIL handoff_pg: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# An escaped name stands for itself without its backslash, as the layout names it.
def plain(name):
    return name[1:] if name.startswith("\\") else name


# STRUCTURAL VERILOG
# One flat module: port and wire declarations, assigns and cell instances. Each statement is
# split into tokens, escaped names whole, and a connection is kept as its tokens joined.
def statements(path):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                fail(f"unparsed statement before endmodule in {path}: {' '.join(statement[:8])}")
            yield [token]
        else:
            statement.append(token)
    if statement:
        fail(f"{path} ends inside a statement: {' '.join(statement[:8])}")


def parse_instance(tokens, path):
    if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
        fail(f"unparsed statement in {path}: {' '.join(tokens[:8])}")
    cell, name = tokens[0], plain(tokens[1])
    pins = {}
    index = 3
    while index < len(tokens) - 1:
        if tokens[index] == ",":
            index += 1
            continue
        if tokens[index] != "." or tokens[index + 2] != "(":
            fail(f"unparsed connection of {name} in {path}: {' '.join(tokens[index:index + 6])}")
        pin = tokens[index + 1]
        depth = 0
        end = index + 2
        while True:
            if tokens[end] == "(":
                depth += 1
            elif tokens[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        if pin in pins:
            fail(f"{name} connects pin {pin} twice in {path}")
        pins[pin] = " ".join(tokens[index + 3:end])
        index = end + 1
    return cell, name, pins


def read_netlist(path):
    module = None
    ports = {}
    wires = set()
    assigns = []
    instances = {}
    for tokens in statements(path):
        head = tokens[0]
        if head == "module":
            if module is not None:
                fail(f"{path} holds more than one module")
            module = tokens[1]
        elif head == "endmodule":
            continue
        elif head in ("input", "output", "inout", "wire"):
            rest = tokens[1:]
            width = ""
            if rest and rest[0] == "[":
                close = rest.index("]")
                width = "".join(rest[:close + 1])
                rest = rest[close + 1:]
            for name in rest:
                if name == ",":
                    continue
                if head == "wire":
                    wires.add(plain(name))
                else:
                    ports[plain(name)] = (head, width)
        elif head == "assign":
            assigns.append(" ".join(tokens[1:]))
        else:
            cell, name, pins = parse_instance(tokens, path)
            if name in instances:
                fail(f"{path} names instance {name} twice")
            instances[name] = (cell, pins)
    if module is None or not instances:
        fail(f"{path} holds no module with cells")
    return module, ports, wires, sorted(assigns), instances


# LAYOUT COMPONENTS
def def_components(path):
    text = read_text(path)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"no COMPONENTS section in {path}")
    found = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", section.group(2), re.M):
        found[match.group(1).replace("\\", "")] = match.group(2)
    if len(found) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and lists {len(found)}")
    return found


def main():
    if len(sys.argv) != 4:
        fail("usage: handoff_pg.py PG_NETLIST NETLIST DEF")
    pg_path, logic_path, def_path = sys.argv[1:]
    pg_module, pg_ports, pg_wires, pg_assigns, pg_cells = read_netlist(pg_path)
    module, ports, wires, assigns, cells = read_netlist(logic_path)
    layout = def_components(def_path)
    faults = []

    # Ports and module
    if pg_module != module:
        faults.append(f"module {pg_module}, the netlist's {module}")
    for supply in SUPPLIES:
        if pg_ports.get(supply, ("",))[0] != "inout":
            faults.append(f"no inout port {supply}")
    signal_ports = {name: kind for name, kind in pg_ports.items() if name not in SUPPLIES}
    if signal_ports != ports:
        differ = sorted(set(signal_ports.items()) ^ set(ports.items()))
        faults.append(f"{len(differ)} ports differ from the netlist's, such as {differ[0]}")
    if pg_assigns != assigns:
        faults.append(f"{len(pg_assigns)} assigns against the netlist's {len(assigns)}")

    # Nets and cells in one scope
    for netlist, names, instances in ((pg_path, pg_wires | set(pg_ports), pg_cells),
                                      (logic_path, wires | set(ports), cells)):
        shared = sorted(names & set(instances))
        if shared:
            faults.append(f"{len(shared)} nets or ports of {netlist} are named as cells, such as {shared[0]}")

    # Supply pins on every cell
    unpowered = []
    for name, (cell, pins) in pg_cells.items():
        for pin, net in SUPPLIES.items():
            if pins.get(pin) != net:
                unpowered.append(f"{name} ({cell}) {pin} to '{pins.get(pin, 'nothing')}'")
    if unpowered:
        faults.append(f"{len(unpowered)} supply pins not on their rail, such as {unpowered[0]}")

    # Logic against the unpowered netlist
    changed = []
    missing = [name for name in cells if name not in pg_cells]
    for name, (cell, pins) in cells.items():
        if name not in pg_cells:
            continue
        pg_cell, pg_pins = pg_cells[name]
        signal_pins = {pin: net for pin, net in pg_pins.items() if pin not in SUPPLIES}
        if pg_cell != cell or signal_pins != pins:
            changed.append(name)
    if missing:
        faults.append(f"{len(missing)} cells of the netlist missing, such as {missing[0]}")
    if changed:
        name = changed[0]
        faults.append(f"{len(changed)} cells differ from the netlist in master or connections, such as {name}: "
                      f"{pg_cells[name][0]} {sorted(pg_cells[name][1].items())[:4]} against "
                      f"{cells[name][0]} {sorted(cells[name][1].items())[:4]}")

    # Cells that only the layout needs: no signal pin
    physical = {}
    for name, (cell, pins) in pg_cells.items():
        if name in cells:
            continue
        if set(pins) - set(SUPPLIES):
            faults.append(f"{name} ({cell}) is not in the netlist but has signal pins {sorted(set(pins) - set(SUPPLIES))}")
            break
        physical[cell] = physical.get(cell, 0) + 1

    # Every component of the layout, with its master
    absent = [name for name in layout if name not in pg_cells]
    extra = [name for name in pg_cells if name not in layout]
    masters = [name for name in layout if name in pg_cells and plain(pg_cells[name][0]) != layout[name]]
    if absent or extra or masters:
        faults.append(f"against the layout's {len(layout)} components: {len(absent)} absent (such as {absent[:1]}), "
                      f"{len(extra)} extra (such as {extra[:1]}), {len(masters)} with another master (such as {masters[:1]})")

    print(f"pg netlist: {len(pg_cells)} cells, {len(cells)} of them with logic, {len(pg_ports)} ports")
    print(f"layout: {len(layout)} components")
    print("cells without logic: " + ", ".join(f"{cell} {count}" for cell, count in sorted(physical.items())))
    print(f"supply pins: {2 * len(pg_cells) - len(unpowered)} of {2 * len(pg_cells)} on VDD and VSS")
    if faults:
        for fault in faults:
            print(f"FAIL handoff_pg: {fault}")
        sys.exit(1)
    print("PASS handoff_pg: every cell on VDD and VSS, logic equal to the netlist, every layout component present, "
          "no net named as a cell")


if __name__ == "__main__":
    main()
