import re
import sys

# BAD INPUTS
# Each fault writes a copy of a real input with one known defect, and stops if the defect
# could not be planted, so that a check that passes on the copy has truly missed it.


def fail(message):
    print(f"ERROR {message}")
    sys.exit(2)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def scan_enable_low(netlist, listing, out):
    """One chain's first flop takes its data input in shift."""
    first = None
    for line in read(listing).splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[0] == "3":
            first = fields[3].replace("\\", "")
    if first is None:
        fail(f"{listing} lists no chain 3")
    text = read(netlist)
    pattern = re.compile(r"(\\" + re.escape(first) + r" +\([^;]*?\.SE\()[^()]*(\))", flags=re.S)
    text, count = pattern.subn(r"\g<1>1'b0\g<2>", text)
    if count != 1:
        fail(f"no scan enable found on {first}")
    return text


def all_slvt(netlist, out):
    """Every RVT and LVT cell becomes its SLVT twin."""
    text, count = re.subn(r"_ASAP7_75t_(R|L)\b", "_ASAP7_75t_SL", read(netlist))
    if count == 0:
        fail(f"no RVT or LVT cell in {netlist}")
    return text


def east_port_unreset(source, out):
    """The east output register keeps its value through a core reset."""
    text, count = re.subn(r"^\s*pcs_tx_word <= IDLE_WORD;\n", "", read(source), flags=re.M)
    if count != 1:
        fail(f"no reset of pcs_tx_word in {source}")
    return text


def half_die(floorplan, out):
    """The die and its rows stop halfway up."""
    text = read(floorplan)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, flags=re.M)
    if not die:
        fail(f"no rectangular DIEAREA in {floorplan}")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    middle = (y0 + y1) // 2
    text = text.replace(die.group(0), f"DIEAREA ( {x0} {y0} ) ( {x1} {middle} ) ;", 1)
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if not line.startswith("ROW ") or int(line.split()[4]) < middle - 1000]
    if len(kept) == len(lines):
        fail(f"no rows in {floorplan}")
    return "".join(kept)


def buffers_as_hold(layout, out):
    """Every buffer and inverter of the layout carries the name that hold repair gives."""
    text = read(layout)
    names = re.findall(r"^\s+- (\S+) (?:BUF|INV|HB)\w+_ASAP7_75t_\w+ ", text, flags=re.M)
    if not names:
        fail(f"no buffers in {layout}")
    renamed = {name: f"hold{900000 + index}" for index, name in enumerate(names)}
    pattern = re.compile(r"(^\s+- |\( )(\S+)(?= )", flags=re.M)
    return pattern.sub(lambda match: match.group(1) + renamed.get(match.group(2), match.group(2)), text)


def east_clock_from_port(layout, out):
    """One east output register is clocked from the core_clk pin, ahead of the tree."""
    text = read(layout)
    register = re.search(r"^\s+- (u_east_port\.pcs_tx_word\\\[0\\\]\S*) ", text, flags=re.M)
    if not register:
        fail(f"no register of pcs_tx_word[0] in {layout}")
    pin = f"( {register.group(1)} CLK )"
    if text.count(pin) != 1:
        fail(f"the clock pin of {register.group(1)} is not on exactly one net")
    text = text.replace(pin, "", 1)
    text, count = re.subn(r"(^\s+- core_clk \( PIN core_clk \))", r"\g<1> " + pin.replace("\\", "\\\\"), text, flags=re.M)
    if count != 1:
        fail(f"no net on the core_clk pin in {layout}")
    return text


FAULTS = {
    "scan_enable_low": scan_enable_low,
    "all_slvt": all_slvt,
    "east_port_unreset": east_port_unreset,
    "half_die": half_die,
    "buffers_as_hold": buffers_as_hold,
    "east_clock_from_port": east_clock_from_port,
}


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in FAULTS:
        fail(f"usage: plant_fault.py {{{','.join(FAULTS)}}} INPUT... OUT")
    out = sys.argv[-1]
    text = FAULTS[sys.argv[1]](*sys.argv[2:])
    with open(out, "w") as handle:
        handle.write(text)
    print(f"planted {sys.argv[1]} in {out}")


if __name__ == "__main__":
    main()
