import argparse
import collections
import re
import sys

CLOCKS = ("core", "fab", "tod", "apb")
INVERTER = "INVx1_ASAP7_75t_R"
MUX = "OA222x2_ASAP7_75t_R"
GATE = re.compile(r"ICGx\d+_ASAP7_75t_[RLS]+$")
TIE_LOW = re.compile(r"TIELOx\d+_ASAP7_75t_[RLS]+$")
REGISTER = re.compile(r"(DFF|SDF)\w*_ASAP7_75t_[RLS]+$")
MACRO_CLOCK_PINS = {"dual_clock_ram_128x64": {"wr_clk", "rd_clk"}, "fakeram_256x64": {"clk"}}

DECLARATION = re.compile(r"\s*(input|output|inout|wire)\b[^;]*;")
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
END = re.compile(r"\s*endmodule\b")
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")


def fail(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(1)


class Instance:
    def __init__(self, start, end, master, name, pins):
        self.start, self.end = start, end
        self.master, self.name, self.pins = master, name, pins


def parse(text, top):
    header = re.search(r"\bmodule\s+(\S+)\s*\(.*?\);", text, re.S)
    if not header or header.group(1) != top:
        fail(f"the netlist does not begin with module {top}")
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        fail("the netlist holds more than one module")

    inputs = set()
    declared = set()
    instances = []
    position = header.end()
    while True:
        if END.match(text, position):
            break
        match = DECLARATION.match(text, position)
        if match:
            words = NAME.findall(re.sub(r"\[\d+:\d+\]", " ", match.group(0)))
            names = {word.rstrip() for word in words[1:]}
            declared |= names
            if match.group(1) == "input":
                inputs |= names
            position = match.end()
            continue
        match = INSTANCE.match(text, position)
        if not match:
            fail(f"unparsed text at offset {position}: {text[position:position + 80].strip()!r}")
        body = match.group(3)
        pins = {}
        for pin, connection in CONNECTION.findall(body):
            pins[pin] = connection.strip()
        if len(pins) != body.count("."):
            fail(f"unparsed pins of {match.group(2)}")
        instances.append(Instance(match.start(), match.end(), match.group(1), match.group(2).rstrip(), pins))
        position = match.end()
    return inputs, declared, instances


def loads_of(instances):
    loads = collections.defaultdict(list)
    for instance in instances:
        for pin, connection in instance.pins.items():
            for net in NAME.findall(connection):
                loads[net].append((instance, pin))
    return loads


def is_clock_pin(instance, pin):
    if REGISTER.match(instance.master) or GATE.match(instance.master):
        return pin == "CLK"
    return pin in MACRO_CLOCK_PINS.get(instance.master, ())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    options = parser.parse_args()

    text = open(options.netlist).read()
    inputs, declared, instances = parse(text, options.top)
    loads = loads_of(instances)
    names = {name.lstrip("\\") for name in {instance.name for instance in instances} | declared}

    # PORTS
    for port in ("scan_clk", "test_mode", "scan_en") + tuple(f"{clock}_clk" for clock in CLOCKS):
        if port not in inputs:
            fail(f"{port} is not an input of {options.top}")
    for port in ("scan_clk", "test_mode"):
        if loads[port]:
            fail(f"{port} already drives {len(loads[port])} pins, such as "
                 f"{loads[port][0][0].name}/{loads[port][0][1]}: this is not the netlist of the functional clocks")

    # CLOCK LOADS
    clock_loads = {}
    for clock in CLOCKS:
        port = f"{clock}_clk"
        if not loads[port]:
            fail(f"{port} drives nothing")
        for instance, pin in loads[port]:
            if not is_clock_pin(instance, pin) or instance.pins[pin] != port:
                fail(f"{port} reaches {instance.master} {instance.name}/{pin}, which is not a register, gate or "
                     f"macro clock pin")
        clock_loads[clock] = len(loads[port])
    gate_outputs = {instance.pins.get("GCLK") for instance in instances if GATE.match(instance.master)}
    clock_nets = gate_outputs | {f"{clock}_clk" for clock in CLOCKS}
    for instance in instances:
        if (REGISTER.match(instance.master) or GATE.match(instance.master)) and instance.pins.get("CLK") not in clock_nets:
            fail(f"{instance.name}/CLK is on {instance.pins.get('CLK')!r}, neither a clock port nor a gated clock")

    # NEW NAMES
    new_nets = [f"{clock}_clock" for clock in CLOCKS] + ["test_mode_n"]
    new_cells = [f"u_{clock}_clock_mux" for clock in CLOCKS] + ["u_test_mode_inverter"]
    for name in new_nets + new_cells:
        if name in names:
            fail(f"{name} is already a name of the netlist")

    # TEST ENABLES
    # Gates of the RTL are the clock_gate wrapper's u_icg and already take scan_en. Every other
    # gate was inferred, and comes with its test enable tied low.
    tie_nets = {}
    for instance in instances:
        if TIE_LOW.match(instance.master):
            if list(instance.pins) != ["L"]:
                fail(f"tie cell {instance.name} has pins {sorted(instance.pins)}")
            tie_nets[instance.pins["L"]] = instance
    rtl_gates = []
    inferred_gates = []
    for instance in instances:
        if not GATE.match(instance.master):
            continue
        enable = instance.pins.get("SE")
        if instance.name.endswith(".u_icg"):
            if enable != "scan_en":
                fail(f"RTL gate {instance.name} has SE on {enable!r}, not scan_en")
            rtl_gates.append(instance)
        elif enable in tie_nets:
            inferred_gates.append(instance)
        else:
            fail(f"inferred gate {instance.name} has SE on {enable!r}, which no tie-low cell drives")
    if not inferred_gates:
        fail("the netlist holds no inferred clock gates")
    removed_ties = [cell for net, cell in tie_nets.items()
                    if all(GATE.match(load.master) and pin == "SE" for load, pin in loads[net] if load is not cell)]

    gated_bits = 0
    for gate in inferred_gates:
        gated = [(load, pin) for load, pin in loads[gate.pins["GCLK"]] if load is not gate]
        if not gated or not all(is_clock_pin(load, pin) for load, pin in gated):
            fail(f"inferred gate {gate.name} drives something other than clock pins")
        gated_bits += sum(1 for load, pin in gated if REGISTER.match(load.master))

    # REWRITE
    edits = {}
    for clock in CLOCKS:
        for instance, pin in loads[f"{clock}_clk"]:
            edits.setdefault(instance, {})[pin] = f"{clock}_clock"
    for gate in inferred_gates:
        edits.setdefault(gate, {})["SE"] = "scan_en"
    removed = set(removed_ties)

    pieces = [text[:instances[0].start]]
    pieces += [f"\n  wire {net};" for net in new_nets]
    position = instances[0].start
    for instance in instances:
        if instance in removed:
            pieces.append(text[position:instance.start])
            position = instance.end
            continue
        if instance in edits:
            pieces.append(text[position:instance.start])
            statement = text[instance.start:instance.end]
            for pin, net in edits[instance].items():
                statement, count = re.subn(rf"\.{pin}\(\s*{re.escape(instance.pins[pin])}\s*\)", f".{pin}({net})",
                                           statement)
                if count != 1:
                    fail(f"cannot rewrite {instance.name}/{pin}")
            pieces.append(statement)
            position = instance.end
    pieces.append(text[position:])
    result = "".join(pieces)

    for cell in removed_ties:
        result, count = re.subn(rf"\n\s*wire {re.escape(cell.pins['L'])}\s*;", "", result)
        if count != 1:
            fail(f"cannot find the wire of tie net {cell.pins['L']}")

    # CLOCK MUXES
    # These are the cells that release 2.1's synthesis built from the RTL's clock_mux. They pass
    # scan_clk in test mode and the functional clock otherwise, and their consensus term keeps the
    # output steady while test_mode changes.
    cells = [f"  {INVERTER} u_test_mode_inverter (\n    .Y(test_mode_n),\n    .A(test_mode)\n  );\n"]
    for clock in CLOCKS:
        cells.append(f"  {MUX} u_{clock}_clock_mux (\n    .Y({clock}_clock),\n    .A1(test_mode_n),\n"
                     f"    .A2(scan_clk),\n    .B1(test_mode),\n    .B2({clock}_clk),\n    .C1(scan_clk),\n"
                     f"    .C2({clock}_clk)\n  );\n")
    end = result.rindex("endmodule")
    result = result[:end] + "".join(cells) + result[end:]

    # CHECK
    inputs, declared, after = parse(result, options.top)
    after_loads = loads_of(after)
    expected_cells = len(instances) + len(new_cells) - len(removed_ties)
    if len(after) != expected_cells:
        fail(f"{len(after)} cells written, {expected_cells} expected")
    for clock in CLOCKS:
        port_pins = sorted(pin for _, pin in after_loads[f"{clock}_clk"])
        if port_pins != ["B2", "C2"]:
            fail(f"{clock}_clk drives {port_pins} after the rewrite")
        clock_pins = [(load, pin) for load, pin in after_loads[f"{clock}_clock"] if load.master != MUX]
        if len(clock_pins) != clock_loads[clock] or not all(is_clock_pin(load, pin) for load, pin in clock_pins):
            fail(f"{clock}_clock drives {len(clock_pins)} clock pins, {clock_loads[clock]} expected")
    gates_after = [instance for instance in after if GATE.match(instance.master)]
    if any(gate.pins.get("SE") != "scan_en" for gate in gates_after):
        fail("a clock gate still has its test enable off scan_en")
    if len(after_loads["scan_en"]) != len(gates_after):
        fail(f"scan_en drives {len(after_loads['scan_en'])} pins, {len(gates_after)} gates expected")
    if len(after_loads["test_mode"]) != 5 or len(after_loads["scan_clk"]) != 8:
        fail("test_mode or scan_clk has other loads than the clock muxes")

    with open(options.output, "w") as handle:
        handle.write(result)
    print(f"clock muxes restored: {', '.join(f'{clock}_clk {clock_loads[clock]} pins' for clock in CLOCKS)}")
    print(f"clock gates: {len(rtl_gates)} of the RTL, {len(inferred_gates)} inferred over {gated_bits} register bits, "
          f"{len(removed_ties)} tie cells removed")


if __name__ == "__main__":
    main()
