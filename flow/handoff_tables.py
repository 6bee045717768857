import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from clock_arrivals import CORNERS, read_corner  # noqa: E402

MODES = ["func", "shift", "capture"]
HOLD_LIMIT_PCT = 8.0
CLOCKS = ["core_clk", "fab_clk", "tod_clk", "apb_clk"]
SCRIPT = "flow/handoff_tables.py"


def fail(message):
    print(f"FAIL handoff_tables: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# EAST PINS
# Pins whose shape reaches the die's east edge, from the PINS section of the final DEF.
def east_pins(def_path):
    text = read_text(def_path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not pins:
        fail(f"{def_path} has no units, die area or pins")
    dbu = int(units.group(1))
    die_east = int(die.group(3))
    rows = []
    for entry in pins.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not shapes or not place:
            fail(f"pin {name.group(1)} has no shape or place in {def_path}")
        if place.group(3) != "N":
            fail(f"pin {name.group(1)} stands in orientation {place.group(3)}, which this script does not turn")
        x, y = int(place.group(1)), int(place.group(2))
        for layer, x0, y0, x1, y1 in shapes:
            if x + int(x1) >= die_east:
                rows.append((y + (int(y0) + int(y1)) / 2, name.group(1), layer))
                break
    if not rows:
        fail(f"no pin on the east edge of {def_path}")
    return [(height / dbu, name, layer) for height, name, layer in sorted(rows)]


def write_east(def_path, out_path):
    rows = east_pins(def_path)
    lines = [f"# east pins from south to north: y in um, port, layer; written by {SCRIPT} from {def_path}"]
    lines += [f"{height:.3f} {name} {layer}" for height, name, layer in rows]
    open(out_path, "w").write("\n".join(lines) + "\n")
    print(f"{len(rows)} east pins written to {out_path}")


def read_east(path):
    rows = []
    for line in read_text(path).splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3:
            fail(f"unparsed line in {path}: {line}")
        rows.append((float(fields[0]), fields[1], fields[2]))
    if not rows:
        fail(f"{path} lists no pins")
    return rows


# HOLD TABLE
# corner mode needed area_um2 worst_slack_ps for each scene, then all count area_um2 share_pct.
HOLD_HEADER = ["corner", "mode", "needed", "area_um2", "worst_slack_ps"]


def read_scenes(path, lines):
    scenes = {}
    for line in lines:
        fields = line.split()
        if not fields or fields == HOLD_HEADER:
            continue
        try:
            if len(fields) == 5 and fields[0] in CORNERS and fields[1] in MODES and (fields[0], fields[1]) not in scenes:
                worst = None if fields[4] == "-" else float(fields[4])
                scenes[(fields[0], fields[1])] = (int(fields[2]), float(fields[3]), worst)
                continue
        except ValueError:
            pass
        fail(f"unparsed line in {path}: {line}")
    missing = [f"{corner} {mode}" for corner in CORNERS for mode in MODES if (corner, mode) not in scenes]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return scenes


def read_holds(path):
    lines = read_text(path).splitlines()
    totals = [line.split() for line in lines if line.split()[:1] == ["all"]]
    if len(totals) != 1 or len(totals[0]) != 4:
        fail(f"{path} has no single all line")
    try:
        total = (int(totals[0][1]), float(totals[0][2]), float(totals[0][3]))
    except ValueError:
        fail(f"unparsed line in {path}: {' '.join(totals[0])}")
    return read_scenes(path, [line for line in lines if line.split()[:1] != ["all"]]), total


# CELLS OF THE LAYOUT
# Each component of the final DEF with its master's area from the LEFs. Memories, taps, end caps,
# fillers and decaps are no standard cells here, as in the hold buffer check, which also finds
# hold buffers by name. Spares are found by their prefix, so none is ever a hold buffer.
HOLD_NAME = re.compile(r"^hold(_end)?\d*$")
SPARE_PREFIX = "spare_"
PHYSICAL_CLASSES = {"BLOCK", "CORE WELLTAP", "CORE SPACER", "ENDCAP", "ENDCAP PRE", "ENDCAP POST"}


def master_areas(lef_paths):
    areas = {}
    for path in lef_paths:
        master = kind = size = None
        for line in read_text(path).splitlines():
            fields = line.split()
            if fields[:1] == ["MACRO"] and len(fields) == 2:
                master, kind, size = fields[1], None, None
            elif master and fields[:1] == ["CLASS"] and kind is None:
                kind = " ".join(fields[1:]).rstrip(" ;")
            elif master and fields[:1] == ["SIZE"] and len(fields) >= 4 and fields[2] == "BY":
                size = float(fields[1]) * float(fields[3])
            elif master and fields == ["END", master]:
                if size is None:
                    fail(f"{master} has no size in {path}")
                physical = kind in PHYSICAL_CLASSES or re.match(r"^(FILLER|DECAP|TAPCELL)", master)
                areas[master] = None if physical else size
                master = None
    if not areas:
        fail(f"no cell sizes in {' '.join(lef_paths)}")
    return areas


def layout_cells(def_path, lef_paths):
    areas = master_areas(lef_paths)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", read_text(def_path), re.M | re.S)
    if not section:
        fail(f"{def_path} has no components")
    cells = {}
    found = 0
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M):
        found += 1
        if master not in areas:
            fail(f"{name} in {def_path} is a {master}, which no LEF sizes")
        if areas[master] is not None:
            cells[name] = areas[master]
    if found != int(section.group(1)):
        fail(f"{def_path} declares {section.group(1)} components and lists {found}")
    return cells


# HOLD TALLY
# The share is taken of the standard cells less the hold buffers and the unused spares, so that
# spares placed for later fixes do not dilute it. Every spare is unused while no fix has taken
# one. The final DEF must hold exactly the hold buffers that the check's table counts, whose
# area the check sums after rounding each buffer's to four places.
def read_used(path):
    used = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) > 2 or (len(fields) == 2 and fields[1] != "delay"):
            fail(f"unparsed line in {path}: {line}")
        used[fields[0]] = len(fields) == 2
    return used


def write_holds(path, def_path, out_path, lef_paths, used=None):
    used = used or {}
    scenes, (count, area, _) = read_holds(path)
    cells = layout_cells(def_path, lef_paths)
    strangers = sorted(name for name in used if name not in cells or not name.startswith(SPARE_PREFIX))
    if strangers:
        fail(f"the used list names {', '.join(strangers)}, which {def_path} has no spare of")
    holds = [size for name, size in cells.items() if HOLD_NAME.match(name) or used.get(name)]
    spares = [size for name, size in cells.items() if name.startswith(SPARE_PREFIX) and name not in used]
    if len(holds) != count or abs(sum(holds) - area) > 0.005 + 0.00005 * count:
        fail(f"{path} counts {count} hold buffers of {area:.2f} um2, and {def_path} holds "
             f"{len(holds)} of {sum(holds):.2f} um2")
    base = sum(cells.values()) - sum(holds) - sum(spares)
    share = 100.0 * sum(holds) / base
    lines = [f"# Hold buffers that the final layout needs at each corner and mode timed alone, from {path}",
             f"# against the standard cells of {def_path}, written by {SCRIPT}",
             f"{'corner':6s} {'mode':8s} {'needed':>7s} {'area_um2':>9s} {'worst_slack_ps':>15s}"]
    for corner in CORNERS:
        for mode in MODES:
            needed, scene_area, worst = scenes[(corner, mode)]
            lines.append(f"{corner:6s} {mode:8s} {needed:7d} {scene_area:9.2f} {'-' if worst is None else f'{worst:.1f}':>15s}")
    verdict = "within" if share <= HOLD_LIMIT_PCT else "over"
    lines.append(f"all    {count} buffers, {sum(holds):.2f} um2, {share:.2f}% of the {base:.2f} um2 of other "
                 f"standard cells, {verdict} the limit of {HOLD_LIMIT_PCT:.0f}%")
    lines.append(f"spares {len(spares)} unused cells, {sum(spares):.2f} um2, none a hold buffer, left out of the base")
    if used:
        delays = sorted(name for name, delay in used.items() if delay)
        lines.append(f"# used spares {len(used)}, in the base, {len(delays)} counted as hold buffers"
                     f"{': ' + ', '.join(delays) if delays else ''}")
    open(out_path, "w").write("\n".join(lines) + "\n")


def read_tally(path):
    text = read_text(path)
    total = re.search(r"^all +(\d+) buffers, ([\d.]+) um2, ([\d.]+)% of the ([\d.]+) um2 of other standard cells,",
                      text, re.M)
    spares = re.search(r"^spares (\d+) unused cells, ([\d.]+) um2,", text, re.M)
    if not total or not spares:
        fail(f"{path} lacks its all or spares line")
    rows = [line for line in text.splitlines() if not line.startswith("#") and line.split()[:1] not in (["all"], ["spares"])]
    return read_scenes(path, rows), (int(total.group(1)), float(total.group(2)), float(total.group(3)),
                                     float(total.group(4))), (int(spares.group(1)), float(spares.group(2)))


# DOCUMENT TABLES
def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def east_table(path, run):
    rows = []
    for height, name, layer in read_east(path):
        bus = re.match(r"^(\w+)\[(\d+)\]$", name)
        rows.append([bus.group(2) if bus else "", f"``{bus.group(1) if bus else name}``", layer, f"{height:.3f}"])
    intro = (f"The table is generated by ``make handoff-doc`` (``{SCRIPT}``) from the final layout of run {run}, "
             f"and lists the pins from south to north. Heights are pin centres above the die's south edge.")
    return [intro, ""] + list_table(["Bit", "Port", "Layer", "Height (um)"], rows, [8, 30, 10, 14])


def hold_table(path, run):
    scenes, (count, area, share, base), (spares, spare_area) = read_tally(path)
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            needed, scene_area, worst = scenes[(corner, mode)]
            rows.append([mode, corner, str(needed), f"{scene_area:.2f}", "-" if worst is None else f"{worst:.1f}"])
    rows.append(["all", "", str(count), f"{area:.2f}", f"{share:.2f}% of {base:,.1f} um2"])
    intro = (f"The table is generated by ``make handoff-doc`` (``{SCRIPT}``) from the hand-off's hold tally "
             f"on the final layout of run {run}. The share is taken of the standard cells other than hold "
             f"buffers and unused spares ({spares:,} cells, {spare_area:.1f} um2), and no spare counts as a hold "
             f"buffer. The limit is {HOLD_LIMIT_PCT:.0f}% of that area.")
    return [intro, ""] + list_table(["Mode", "Corner", "Buffers needed", "Area (um2)", "Worst hold slack (ps)"], rows)


def clock_table(folder, run):
    rows = []
    corners = {}
    for corner in CORNERS:
        sinks, layout = read_corner(f"{folder}/clocks_{corner}.txt")
        corners[corner] = sinks
    for clock in CLOCKS:
        for corner in CORNERS:
            sinks = corners[corner].get(clock)
            if not sinks:
                fail(f"no sinks of {clock} at {corner} in {folder}")
            late = [entry[1] for entry in sinks]
            east = [entry[1] for entry in sinks if entry[0] == "east"]
            east_cell = f"{min(east):.1f} to {max(east):.1f}" if east else ""
            rows.append([clock, corner, str(len(late)), f"{min(late):.1f}", f"{sum(late) / len(late):.1f}",
                         f"{max(late):.1f}", f"{max(late) - min(late):.1f}", east_cell])
    intro = (f"The table is generated by ``make handoff-doc`` (``{SCRIPT}``) from the clock arrivals of the final "
             f"layout of run {run}. Arrivals are the late rising edge at each register and memory clock pin, "
             f"from the edge at the block's clock pin, without derates. Skew is the spread of these arrivals.")
    return [intro, ""] + list_table(["Clock", "Corner", "Sinks", "Earliest (ps)", "Mean (ps)", "Latest (ps)",
                                     "Skew (ps)", "East port registers (ps)"], rows)


def scan_table(path, run):
    rows = []
    for line in read_text(path).splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"unparsed line in {path}: {line}")
        rows.append([f"``scan_in[{fields[0]}]``", f"``scan_out[{fields[0]}]``", fields[1], fields[2]])
    if not rows:
        fail(f"{path} lists no chains")
    intro = (f"The table is generated by ``make handoff-doc`` (``{SCRIPT}``) from the scan chains of the final "
             f"layout of run {run}.")
    return [intro, ""] + list_table(["Input", "Output", "Clock domain", "Flops"], rows)


# MODELS AGAINST FLAT TIMING
# Each view's file holds, per port, 'in PORT CLOCK setup hold' or 'out PORT CLOCK earliest latest',
# and per clock 'insertion CLOCK CLOCK earliest latest'. The model must lie within 5 ps or 2% of
# the layout tool's flat timing at every port, the timer that wrote it. OpenSTA's flat timing is
# set beside it. The figures that decide hold come first: an input's hold, the earliest
# clock-to-output and the earliest insertion.
COMPARE_VIEWS = ["layout", "flat", "model"]
FIGURES = {"in": ("setup", "hold"), "out": ("earliest clock to output", "latest clock to output"),
           "insertion": ("earliest insertion", "latest insertion")}
HOLD_SIDE = {"in": 1, "out": 0, "insertion": 0}
SIDES = ["hold", "setup"]
BOUND = "bound"


def read_figures(path):
    figures = {}
    for line in read_text(path).splitlines()[1:]:
        fields = line.split()
        if len(fields) != 5 or fields[0] not in list(FIGURES) + [BOUND]:
            fail(f"unparsed line in {path}: {line}")
        figures[(fields[0], fields[1])] = (fields[2], float(fields[3]), float(fields[4]))
    if not figures:
        fail(f"{path} holds no figures")
    return figures


def interface(kind, port):
    if kind == "insertion":
        return "clock pin"
    return port if port in ("scan_en",) else port.split("_")[0] + "_*"


def side_of(kind, index):
    return "hold" if HOLD_SIDE[kind] == index else "setup"


def compare(folder, scenes):
    rows = {side: [] for side in SIDES}
    summary = {side: [] for side in SIDES}
    bound_rows = []
    corrections = []
    misses = []
    for scene in scenes.split():
        mode, corner = scene.rsplit("_", 1)
        views = {view: read_figures(f"{folder}/{view}_{mode}_{corner}.txt") for view in COMPARE_VIEWS}
        if set(views["model"]) - set(views["layout"]):
            fail(f"the {mode} model at {corner} times ports that the layout tool does not: "
                 f"{sorted(set(views['model']) - set(views['layout']))[:5]}")
        groups = {}
        for key, (clock, first, second) in views["layout"].items():
            if key not in views["model"] or key[0] == BOUND:
                continue
            groups.setdefault((key[0], clock, interface(key[0], key[1])), []).append(key)
        if not groups:
            fail(f"the {mode} model at {corner} times none of the layout tool's ports")
        widest = {side: {view: (0.0, "") for view in ("layout", "flat")} for side in SIDES}
        counted = {side: 0 for side in SIDES}
        for (kind, clock, ports), keys in sorted(groups.items()):
            for index, figure in enumerate(FIGURES[kind]):
                side = side_of(kind, index)
                counted[side] += len(keys)
                pick = min if figure.startswith("earliest") else max
                cells = [f"{pick(views[view][key][index + 1] for key in keys if key in views[view]):.1f}"
                         if any(key in views[view] for key in keys) else "-" for view in COMPARE_VIEWS]
                gaps = {}
                for view in ("layout", "flat"):
                    worst = (0.0, "")
                    for key in keys:
                        if key not in views[view]:
                            continue
                        reference = views[view][key][index + 1]
                        gap = views["model"][key][index + 1] - reference
                        if abs(gap) > abs(worst[0]):
                            worst = (gap, key[1])
                        if view == "layout" and abs(gap) > max(5.0, 0.02 * abs(reference)):
                            misses.append(f"{mode} {corner} {key[1]} {figure}: model "
                                          f"{views['model'][key][index + 1]:.1f} ps, layout tool {reference:.1f} ps")
                    if abs(worst[0]) > abs(widest[side][view][0]):
                        widest[side][view] = worst
                    worst = (0.0 if abs(worst[0]) < 0.05 else worst[0], worst[1])
                    gaps[view] = f"{worst[0]:+.1f}" + (f" ({worst[1]})" if abs(worst[0]) > 5.0 else "")
                rows[side].append([mode, corner, f"``{ports}``", clock, figure, str(len(keys))] + cells
                                  + [gaps["layout"], gaps["flat"]])
        bound_rows += port_bounds(mode, corner, views, corrections)
        for side in SIDES:
            summary[side].append([mode, corner, str(counted[side])]
                                 + [f"{widest[side][view][0]:+.1f} (``{widest[side][view][1]}``)"
                                    if widest[side][view][1] else "0.0" for view in ("layout", "flat")])
    lines = []
    for side in SIDES:
        title = f"Models against flat timing, {side}"
        lines += [title, "-" * len(title), ""]
        lines += list_table(["Mode", "Corner", "Figures compared", "Model less layout tool, largest (ps)",
                             "Model less OpenSTA, largest (ps)"], summary[side])
        lines.append("")
        lines += list_table(["Mode", "Corner", "Ports", "Clock", "Figure", "Ports timed", "Flat, layout tool (ps)",
                             "Flat, OpenSTA (ps)", "Model (ps)", "Model less layout tool, largest (ps)",
                             "Model less OpenSTA, largest (ps)"], rows[side])
        lines.append("")
    title = "Ports under a bound of their own"
    lines += [title, "-" * len(title), ""]
    lines += list_table(["Mode", "Corner", "Ports", "Bound", "Ports timed", "Flat slack, layout tool (ps)",
                         "Flat slack, OpenSTA (ps)", "Model slack (ps)", "Flat less model (ps)"], bound_rows)
    print("\n".join(lines))
    write_corrections(f"{folder}/bounds.txt", corrections)
    corners = {}
    for scene in scenes.split():
        mode, corner = scene.rsplit("_", 1)
        corners.setdefault(mode, []).append(corner)
    print("compared " + ", ".join(f"{mode} at {' '.join(names)}" for mode, names in corners.items()), file=sys.stderr)
    if misses:
        print(f"FAIL handoff_tables: {len(misses)} model figures lie more than 5 ps and 2% from flat timing, "
              f"such as {misses[0]}", file=sys.stderr)
        sys.exit(1)


# PORT BOUNDS
# 'bound PORT from|to SLACK LIMIT' for each port that the constraints bound with
# -ignore_clock_latency. The model's slack differs from flat timing's by the block's clock
# insertion, which the bound leaves out, so the difference is listed and not judged. Every port
# that the layout tool bounds must be timed by the model, or a top could not be given its
# correction.
def bound_group(port):
    return "rst_*" if port.startswith("rst_") else re.sub(r"\[\d+\]$", "*", port)


def port_bounds(mode, corner, views, corrections):
    keys = [key for key in views["layout"] if key[0] == BOUND]
    untimed = [key[1] for key in keys if key not in views["model"]]
    if untimed:
        fail(f"the {mode} model at {corner} leaves {len(untimed)} bounded ports untimed, such as {untimed[0]}")
    groups = {}
    for key in keys:
        groups.setdefault((bound_group(key[1]), views["layout"][key][0]), []).append(key)
    rows = []
    for (ports, side), members in sorted(groups.items()):
        differences = []
        for key in members:
            flat = views["layout"][key][1]
            model = views["model"][key][1]
            differences.append(flat - model)
            corrections.append(f"{mode} {corner} {key[1]} {side} {views['layout'][key][2]:.0f} {flat:.2f} "
                               f"{model:.2f} {flat - model:.2f}")
        opensta = [views["flat"][key][1] - views["layout"][key][1] for key in members if key in views["flat"]]
        worst = {view: f"{min(views[view][key][1] for key in members if key in views[view]):.1f}"
                 if any(key in views[view] for key in members) else "-" for view in COMPARE_VIEWS}
        limit = views["layout"][members[0]][2]
        rows.append([mode, corner, f"``{ports}``", f"{side}, {limit:.0f} ps", str(len(members)), worst["layout"],
                     worst["flat"] + (f" ({max(opensta, key=abs):+.1f} at most)" if opensta else ""), worst["model"],
                     f"{min(differences):+.1f} to {max(differences):+.1f}"])
    return rows


def write_corrections(path, corrections):
    lines = ["# mode corner port bound limit_ps flat_slack_ps model_slack_ps flat_less_model_ps"] + corrections
    open(path, "w").write("\n".join(lines) + "\n")


def read_corrections(path):
    found = {}
    for line in read_text(path).splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 8 or fields[3] not in ("from", "to"):
            fail(f"unparsed line in {path}: {line}")
        found[(fields[0], fields[2], fields[1])] = (fields[3], float(fields[4]), float(fields[7]))
    if not found:
        fail(f"{path} lists no bounded port")
    return found


def bound_table(path, run):
    found = read_corrections(path)
    ports = sorted({(mode, port) for mode, port, corner in found},
                   key=lambda item: (MODES.index(item[0]), re.sub(r"\[\d+\]$", "", item[1]),
                                     int(re.search(r"(\d+)\]$", item[1]).group(1)) if item[1].endswith("]") else -1))
    rows = []
    for mode, port in ports:
        cells = []
        for corner in CORNERS:
            if (mode, port, corner) not in found:
                fail(f"{path} gives {port} in {mode} no figure at {corner}")
            side, limit, difference = found[(mode, port, corner)]
            cells.append(f"{difference:+.1f}")
        rows.append([mode, f"``{port}``", f"{side}, {limit:.0f} ps"] + cells)
    intro = (f"The table is generated by ``make handoff-doc`` (``{SCRIPT}``) from the comparison of the models "
             f"with flat timing on the final layout of run {run}. Each figure is the layout tool's flat slack "
             f"less the model's, with the block's own bound applied to both and the clock pins driven at 0 ps "
             f"of transition.")
    return [intro, ""] + list_table(["Mode", "Port", "Bound", "SS (ps)", "TT (ps)", "FF (ps)"], rows)


MARK = ".. generated table: {name}"
END = ".. end of generated table"


def rewrite_doc(doc, tables):
    text = read_text(doc)
    for name, lines in tables.items():
        pattern = re.compile(rf"^{re.escape(MARK.format(name=name))}\n.*?^{re.escape(END)}\n", re.M | re.S)
        if len(pattern.findall(text)) != 1:
            fail(f"{doc} has no single place marked for the table {name}")
        intro, rest = lines[0], lines[1:]
        block = "\n".join([MARK.format(name=name), ""] + textwrap.wrap(intro, 78) + rest + ["", END]) + "\n"
        text = pattern.sub(lambda match: block, text)
    open(doc, "w").write(text)
    print(f"{doc}: rewrote {', '.join(tables)}")


def main():
    command = sys.argv[1] if len(sys.argv) > 1 else ""
    arguments = sys.argv[2:]
    if command == "east" and len(arguments) == 2:
        write_east(*arguments)
    elif command == "holds" and len(arguments) >= 4:
        used = None
        if arguments[0] == "--used":
            used = read_used(arguments[1])
            arguments = arguments[2:]
        write_holds(*arguments[:3], arguments[3:], used)
    elif command == "doc" and len(arguments) == 7:
        doc, run, east, tally, clocks, chains, bounds = arguments
        if not re.match(r"^r\d+$", run):
            fail(f"name the run whose layout the tables show, such as r13, not '{run}'")
        # A table given as '-' keeps what the document holds.
        makers = {"east pins": (east_table, east), "hold buffers": (hold_table, tally),
                  "clock arrivals": (clock_table, clocks), "scan chains": (scan_table, chains),
                  "port bounds": (bound_table, bounds)}
        rewrite_doc(doc, {name: maker(path, run) for name, (maker, path) in makers.items() if path != "-"})
    elif command == "compare" and len(arguments) == 2:
        compare(*arguments)
    else:
        fail("usage: handoff_tables.py east DEF OUT | holds [--used LIST] TABLE DEF OUT LEF... | doc DOC RUN EAST TALLY CLOCK_FOLDER "
             "CHAINS BOUNDS | compare FOLDER SCENES")


if __name__ == "__main__":
    main()
