import argparse
import sys

from check_spares import read_used

LIMIT_PCT = 8.0
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift", "capture"]


def fail(message):
    print(f"ERROR {message}")
    sys.exit(2)


def read_scene(path):
    scene = {"holds": {}, "spares": {}}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in lines:
        fields = line.split()
        if fields[:1] in (["corner"], ["mode"], ["layout"]) and len(fields) == 2:
            scene[fields[0]] = fields[1]
        elif fields[:1] == ["cells"] and len(fields) == 3:
            scene["cells"] = (int(fields[1]), float(fields[2]))
        elif fields[:1] == ["hold"] and len(fields) == 7:
            name, master, area, head, slack, delay = fields[1:]
            scene["holds"][name] = (master, float(area), head,
                                    None if slack == "none" else float(slack),
                                    0.0 if delay == "none" else float(delay))
        elif fields[:1] == ["spare"] and len(fields) == 6:
            name, master, area, slack, delay = fields[1:]
            scene["spares"][name] = (master, float(area), name,
                                     None if slack == "none" else float(slack),
                                     0.0 if delay == "none" else float(delay))
        else:
            fail(f"unparsed line in {path}: {line}")
    if "cells" not in scene or "layout" not in scene:
        fail(f"{path} lacks its cell or layout line")
    return scene


def main():
    parser = argparse.ArgumentParser(description="Hold buffer area of a layout against its other standard cells.")
    parser.add_argument("folder", help="the timing folder with holds_<corner>_<mode>.txt")
    parser.add_argument("table", nargs="?")
    parser.add_argument("--used", help="spares that a fix has used, one a line, with delay for a hold delay")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="the release's own bound, in percent")
    options = parser.parse_args()
    used = read_used(options.used) if options.used else {}
    folder = options.folder
    table = [f"{'corner':6s} {'mode':8s} {'needed':>7s} {'area_um2':>9s} {'worst_slack_ps':>15s}"]
    scenes = {(corner, mode): read_scene(f"{folder}/holds_{corner}_{mode}.txt") for corner in CORNERS for mode in MODES}
    first = scenes[(CORNERS[0], MODES[0])]
    for key, scene in scenes.items():
        if scene["layout"] != first["layout"] or scene["cells"] != first["cells"] or scene["holds"].keys() != first["holds"].keys() \
                or scene["spares"].keys() != first["spares"].keys():
            fail(f"scene {key[0]} {key[1]} read another layout than {first['layout']}")

    # SPARES
    # A spare that a fix took as a hold delay counts as a hold cell. Spares not used at all stay
    # out of the base, so that they do not dilute the share.
    strangers = sorted(name for name in used if name not in first["spares"])
    if strangers:
        fail(f"the used list names {', '.join(strangers)}, which {first['layout']} has no spare of")
    delays = [name for name, delay in used.items() if delay]
    for name in delays:
        if not first["spares"][name][0].startswith(("BUF", "HB")):
            fail(f"the used list takes {name} as a delay, which is no buffer or delay cell")
    for scene in scenes.values():
        scene["holds"].update((name, scene["spares"][name]) for name in delays)
    idle = [name for name in first["spares"] if name not in used]
    idle_area = sum(first["spares"][name][1] for name in idle)

    # NEED BY SCENE
    # A buffer is needed in a scene when the hold slack through it, less the delay of its chain
    # of hold buffers there, is negative.
    print(f"layout {first['layout']}")
    print(f"{'corner':6s} {'mode':8s} {'needed':>7s} {'area um2':>9s} {'worst slack ps':>15s}")
    needed_anywhere = set()
    for (corner, mode), scene in scenes.items():
        chain_delay = {}
        for master, area, head, slack, delay in scene["holds"].values():
            chain_delay[head] = chain_delay.get(head, 0.0) + delay
        needed = [name for name, (master, area, head, slack, delay) in scene["holds"].items()
                  if slack is not None and slack - chain_delay[head] < 0]
        needed_anywhere.update(needed)
        slacks = [entry[3] for entry in scene["holds"].values() if entry[3] is not None]
        area = sum(scene["holds"][name][1] for name in needed)
        worst = f"{min(slacks):.1f}" if slacks else "-"
        print(f"{corner:6s} {mode:8s} {len(needed):7d} {area:9.2f} {worst:>15s}")
        table.append(f"{corner:6s} {mode:8s} {len(needed):7d} {area:9.2f} {worst:>15s}")

    # TALLY
    holds = first["holds"]
    count, cell_area = first["cells"]
    hold_area = sum(entry[1] for entry in holds.values())
    unneeded = len(holds) - len(needed_anywhere)

    # The share is taken of the other standard cells, as they stood before any hold repair.
    base_area = cell_area - hold_area - idle_area
    share = 100.0 * hold_area / base_area
    masters = {}
    for entry in holds.values():
        masters[entry[0]] = masters.get(entry[0], 0) + 1
    print(f"{len(holds)} hold buffers, {len(needed_anywhere)} needed in some scene, {unneeded} in none")
    if first["spares"]:
        print(f"{len(idle)} unused spares of {idle_area:.2f} um2 left out of the base, "
              f"{len(delays)} used spares counted as hold cells")
    print("cells " + ", ".join(f"{name} {number}" for name, number in sorted(masters.items())))
    print(f"FIGURE hold_buffer_area_pct {share:.3f}")
    if options.table:
        table.append(f"all {len(holds)} {hold_area:.2f} {share:.2f}")
        with open(options.table, "w") as handle:
            handle.write("\n".join(table) + "\n")
    verdict = "PASS" if share <= options.limit else "FAIL"
    print(f"{verdict} hold_buffers: {hold_area:.2f} um2 of hold buffers is {share:.2f}% of the {base_area:.1f} um2 "
          f"of other standard cells, limit {options.limit:g}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
