import argparse
import glob
import hashlib
import json
import os
import re
import sys

import klayout.db as db

# The sign-off DRC runs its deck on a sample of the die's windows, a grid whose size its report
# gives (260 windows, 13 across and 20 up on this die). Each window is cut from the GDS with every
# shape that reaches into it, so a drawn window is known by the extent of its vias, which must lie
# within one grid cell and a small margin. A wire counts as checked only where it lies in a grid
# cell drawn by a passing run.
VIA_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0)]
STEP_UM = 0.05
MARGIN_UM = 1.0


def fail(text):
    print(f"FAIL drc_windows: {text}")
    sys.exit(1)


def changed_nets(path):
    names = []
    inside = False
    for line in open(path).read().splitlines():
        if line.startswith("# nets routed again"):
            inside = True
        elif line.startswith("#"):
            inside = False
        elif inside and line.strip():
            names.append(line.strip())
    if not names:
        fail(f"{path} lists no changed nets")
    return names


def net_points(def_path, names):
    """Points every STEP_UM along each routed segment of the named nets, in um."""
    wanted = set(names)
    text = open(def_path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{def_path} has no NETS section")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = {}
    for block in text[start:end].split("\n    - ")[1:]:
        name = block.split()[0]
        if name not in wanted:
            continue
        found = []
        for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            coordinates = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement)
            previous = None
            for x_text, y_text in coordinates:
                x = previous[0] if x_text == "*" else float(x_text) / units
                y = previous[1] if y_text == "*" else float(y_text) / units
                if previous is None:
                    found.append((x, y))
                else:
                    length = abs(x - previous[0]) + abs(y - previous[1])
                    steps = max(1, int(length / STEP_UM))
                    for step in range(1, steps + 1):
                        found.append((previous[0] + (x - previous[0]) * step / steps,
                                      previous[1] + (y - previous[1]) * step / steps))
                previous = (x, y)
                if "RECT" in statement:
                    break
        if not found:
            fail(f"net {name} has no routed wire in {def_path}")
        points[name] = found
    missing = wanted - set(points)
    if missing:
        fail(f"nets not found in {def_path}: {', '.join(sorted(missing))}")
    return points


def die_size(def_path):
    text = open(def_path).read(4000)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if box is None:
        fail(f"{def_path} has no DIEAREA")
    x0, y0, x1, y1 = (float(value) / units for value in box.groups())
    return x1 - x0, y1 - y0


def grid(count, width, height):
    """The columns and rows of the windows: the split of count into cells nearest to square."""
    best = None
    for columns in range(1, count + 1):
        if count % columns:
            continue
        rows = count // columns
        shape = max(width / columns, height / rows) / min(width / columns, height / rows)
        if best is None or shape < best[0]:
            best = (shape, columns, rows)
    return best[1], best[2]


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def drawn_windows(folder, size, name, gds, gds_sum):
    report_path = os.path.join(folder, "report.json")
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {report_path}: {error}")
    if report.get("name") != name:
        fail(f"{report_path} is a run of {report.get('name')}, not of {name}")
    if report.get("inputs", {}).get(gds) != gds_sum:
        fail(f"{report_path} did not read the GDS {gds} as it stands now")
    check = report.get("checks", {}).get("drc")
    if check is None:
        fail(f"{report_path} has no drc check")
    status = check.get("status")
    counts = [re.search(r"of the die's (\d+) windows", note) for note in check.get("notes", [])]
    counts = [int(match.group(1)) for match in counts if match]
    if len(counts) != 1:
        fail(f"{report_path} does not give the number of the die's windows")
    columns, rows = grid(counts[0], *size)
    pitch_x = size[0] / columns
    pitch_y = size[1] / rows
    paths = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not paths:
        fail(f"{folder}/drc holds no window GDS")
    windows = []
    for path in sorted(paths, key=lambda p: int(re.search(r"window(\d+)\.gds$", p).group(1))):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        extent = db.Box()
        for layer, datatype in VIA_LAYERS:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                extent += db.Region(top.begin_shapes_rec(index)).bbox()
        if extent.empty():
            fail(f"{path} has no vias to give its extent")
        box = extent.to_dtype(layout.dbu)
        column = int((box.left + box.right) / 2 / pitch_x)
        row = int((box.bottom + box.top) / 2 / pitch_y)
        left, bottom = column * pitch_x, row * pitch_y
        right, top = left + pitch_x, bottom + pitch_y
        if (box.left < left - MARGIN_UM or box.right > right + MARGIN_UM
                or box.bottom < bottom - MARGIN_UM or box.top > top + MARGIN_UM):
            fail(f"{path}: vias from ({box.left:.1f} {box.bottom:.1f}) to ({box.right:.1f} {box.top:.1f}) "
                 f"do not fit window {column},{row} of a {columns} by {rows} grid")
        windows.append((f"{os.path.basename(path)} = {column},{row}", left, bottom, right, top))
    print(f"  {folder}: grid of {columns} by {rows} windows of {pitch_x:.3f} by {pitch_y:.3f} um")
    return status, windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout_def")
    parser.add_argument("changes")
    parser.add_argument("--name", required=True, help="the configuration's name in each run's report")
    parser.add_argument("--gds", required=True, help="the GDS that each run must have read, as its report names it")
    parser.add_argument("runs", nargs="+", help="sign-off output folders of --only drc draws")
    arguments = parser.parse_args()

    points = net_points(arguments.layout_def, changed_nets(arguments.changes))
    size = die_size(arguments.layout_def)
    gds_sum = file_sha256(arguments.gds)
    draws = []
    for folder in arguments.runs:
        status, windows = drawn_windows(folder, size, arguments.name, arguments.gds, gds_sum)
        draws.append((folder, status, windows))
        print(f"draw {folder}: drc {status}, {len(windows)} windows")

    uncovered = 0
    for name, found in sorted(points.items()):
        by = {}
        missed = 0
        for x, y in found:
            hit = False
            for folder, status, windows in draws:
                if status != "pass":
                    continue
                for window, left, bottom, right, top in windows:
                    if left <= x <= right and bottom <= y <= top:
                        by.setdefault(f"{os.path.basename(folder)}/{window} "
                                      f"({left:.1f} {bottom:.1f} {right:.1f} {top:.1f})", 0)
                        hit = True
            missed += not hit
        uncovered += missed
        print(f"{name}: {len(found)} points, {missed} outside every passing draw")
        for key in sorted(by):
            print(f"  {key}")
    failed = [folder for folder, status, windows in draws if status != "pass"]
    if failed:
        print(f"draws whose drc did not pass, not counted: {', '.join(failed)}")
    if uncovered:
        fail(f"{uncovered} points of the changed wires lie in no window of a passing draw")
    print(f"PASS drc_windows: every changed wire lies in a window of a passing draw ({len(draws)} draws)")


if __name__ == "__main__":
    main()
