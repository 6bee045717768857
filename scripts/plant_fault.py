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
    """Every buffer and inverter of the layout but the spares carries the name that hold repair gives."""
    text = read(layout)
    # Spares keep their names, so that a list of spares that a fix has used still names them.
    names = [name for name in re.findall(r"^\s+- (\S+) (?:BUF|INV|HB)\w+_ASAP7_75t_\w+ ", text, flags=re.M)
             if not name.startswith("spare_")]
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


# SPARE CELLS
# The spare faults name what they spoil on a target line, for the fault run to look for.
def section(text, name):
    start = re.search(rf"^{name} (\d+) ;\n", text, flags=re.M)
    end = re.search(rf"^END {name}\b", text, flags=re.M)
    if not start or not end:
        fail(f"no {name} section in the layout")
    return start, end


def recount(text, name, change):
    start, _ = section(text, name)
    return text[:start.start()] + f"{name} {int(start.group(1)) + change} ;\n" + text[start.end():]


def spare_cluster_removed(layout, out):
    """The spare cluster farthest from any other goes, with its nets and every connection to it."""
    text = read(layout)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M)
    if not units:
        fail(f"{layout} gives no units")
    start, end = section(text, "COMPONENTS")
    places = {}
    for found in re.finditer(r"^\s+- spare_(\d+)_\S+ \S+ [^;]*?\( (-?\d+) (-?\d+) \)", text[start.end():end.start()], flags=re.M):
        places.setdefault(int(found.group(1)), []).append((int(found.group(2)), int(found.group(3))))
    if len(places) < 2:
        fail(f"{layout} has {len(places)} spare clusters, too few to drop one")
    centres = {cluster: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for cluster, points in places.items()}

    def isolation(cluster):
        x, y = centres[cluster]
        return min(abs(x - other[0]) + abs(y - other[1]) for key, other in centres.items() if key != cluster)

    cluster = max(sorted(centres), key=isolation)
    components, count = re.subn(rf"^\s+- spare_{cluster}_\S+ [^;]*;\n", "", text[start.end():end.start()], flags=re.M)
    text = recount(text[:start.end()] + components + text[end.start():], "COMPONENTS", -count)
    start, end = section(text, "NETS")
    nets, dropped = re.subn(rf"^\s+- spare_{cluster}_\S+ [^;]*;\n", "", text[start.end():end.start()], flags=re.M)
    nets, cut = re.subn(rf" ?\( spare_{cluster}_\S+ \S+ \)", "", nets)
    text = recount(text[:start.end()] + nets + text[end.start():], "NETS", -dropped)
    print(f"target cluster {cluster}, {count} cells and {dropped} nets dropped, {cut} other connections cut, "
          f"{isolation(cluster) / int(units.group(1)):.1f} um from the nearest other cluster")
    return text


def spare_input_floating(layout, out):
    """One input of a spare NAND2 comes off its tie."""
    text = read(layout)
    found = re.search(r"^\s+- spare_(\d+)_low_\d+ [^;]*?( \( (spare_\1_nand2) (A) \))", text, flags=re.M)
    if not found:
        fail(f"no spare NAND2 with its input A on a tie in {layout}")
    print(f"target {found.group(3)} {found.group(4)}")
    return text[:found.start(2)] + text[found.end(2):]


def spare_flop_off_chain(layout, out):
    """One spare flop takes its scan input from its own data tie instead of the chain."""
    text = read(layout)
    found = re.search(r" \( (spare_\d+_flop_\w+?_\d+) SI \)", text)
    if not found:
        fail(f"no spare flop with its scan input on a net in {layout}")
    flop = found.group(1)
    text = text[:found.start()] + text[found.end():]
    tie, count = re.subn(rf"^(\s+- (spare_\d+_low_\d+) [^;]*?\( {flop} D \))", rf"\g<1> ( {flop} SI )", text, count=1, flags=re.M)
    if count != 1:
        fail(f"the data input of {flop} is on no tie in {layout}")
    print(f"target {flop}")
    return tie


FAULTS = {
    "scan_enable_low": scan_enable_low,
    "all_slvt": all_slvt,
    "east_port_unreset": east_port_unreset,
    "half_die": half_die,
    "buffers_as_hold": buffers_as_hold,
    "east_clock_from_port": east_clock_from_port,
    "spare_cluster_removed": spare_cluster_removed,
    "spare_input_floating": spare_input_floating,
    "spare_flop_off_chain": spare_flop_off_chain,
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
