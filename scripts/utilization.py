import re
import sys
from decimal import Decimal
from fractions import Fraction

import netlist

TARGET_PCT = 54.0
TOLERANCE_PCT = 0.5


def read_lef_sizes(paths):
    sizes = {}
    site = None
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            netlist.fail(f"cannot read LEF {path}: {error.strerror}")
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, flags=re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (Fraction(size.group(1)), Fraction(size.group(2)))
        found = re.search(r"^\s*SITE\s+asap7sc7p5t\b.*?\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, flags=re.S | re.M)
        if found:
            site = (Fraction(found.group(1)), Fraction(found.group(2)))
    if site is None:
        netlist.fail("no LEF defines the site asap7sc7p5t")
    return sizes, site


def read_floorplan(path, site):
    try:
        text = open(path).read(4_000_000)
    except OSError as error:
        netlist.fail(f"cannot read floorplan {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, flags=re.M)
    rows = re.findall(r"^ROW \S+ asap7sc7p5t (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, flags=re.M)
    if not units or not die or not rows:
        netlist.fail(f"{path} lacks its units, a rectangular DIEAREA or asap7sc7p5t rows")
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (Fraction(int(value), dbu) for value in die.groups())

    # CORE
    # The core is the box around all rows, as the placer sees it.
    boxes = []
    for x, y, across, up, step_x, step_y in rows:
        x, y = Fraction(int(x), dbu), Fraction(int(y), dbu)
        width = (int(across) - 1) * Fraction(int(step_x), dbu) + site[0]
        height = (int(up) - 1) * Fraction(int(step_y), dbu) + site[1]
        boxes.append((x, y, x + width, y + height))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    return (x1 - x0, y1 - y0), (core[2] - core[0]) * (core[3] - core[1])


def exact(value):
    return str((Decimal(value.numerator) / Decimal(value.denominator)).normalize())


def main():
    if len(sys.argv) < 4:
        netlist.fail("usage: utilization.py SYNTH_NETLIST FLOORPLAN_DEF LEF...")
    synth_path, floorplan_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes, site = read_lef_sizes(lef_paths)
    instances, ports, aliases = netlist.read(synth_path)

    # SYNTHESIZED AREA
    cell_area = Fraction(0)
    macro_area = Fraction(0)
    macro_count = 0
    for name, (master, pins) in instances.items():
        if master not in sizes:
            netlist.fail(f"no LEF size for {master} of {name}")
        width, height = sizes[master]
        if master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
            cell_area += width * height
        else:
            macro_area += width * height
            macro_count += 1

    (die_width, die_height), core_area = read_floorplan(floorplan_path, site)
    utilization = 100 * (cell_area + macro_area) / core_area
    die_area = die_width * die_height

    print(f"synthesis {synth_path}: {len(instances) - macro_count} standard cells, {float(cell_area):.3f} um2; "
          f"{macro_count} memories, {float(macro_area):.3f} um2")
    print(f"floorplan {floorplan_path}: die {exact(die_width)} x {exact(die_height)} um, core {float(core_area):.3f} um2")
    print(f"FIGURE die_area_um2 {exact(die_area)}")
    print(f"FIGURE starting_utilization_pct {float(utilization):.3f}")

    # JUDGEMENT
    # The die is 3:2 with its long edges east and west when its height is one and a half widths,
    # within one row, since the outline snaps to rows.
    failures = []
    if abs(die_height - Fraction(3, 2) * die_width) > site[1]:
        failures.append(f"die {float(die_width)} x {float(die_height)} um is not 3:2 upright")
    if abs(utilization - Fraction(TARGET_PCT)) > Fraction(TOLERANCE_PCT):
        failures.append(f"starting utilization {float(utilization):.2f}% is off {TARGET_PCT:.0f}% by over {TOLERANCE_PCT}")
    if failures:
        print(f"FAIL utilization: {'; '.join(failures)}")
        sys.exit(1)
    print(f"PASS utilization: {float(utilization):.2f}% at the start against {TARGET_PCT:.0f}%, die 3:2 upright, "
          f"{exact(die_area)} um2")


if __name__ == "__main__":
    main()
