import sys

CORNERS = ["SS", "TT", "FF"]


def fail(message):
    print(f"ERROR {message}")
    sys.exit(2)


def read_corner(path):
    """Clock sinks of one corner: {clock: [(kind, late_ps, early_ps, pin)]} and the layout read."""
    sinks = {}
    layout = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in lines:
        fields = line.split()
        if fields[:1] == ["layout"] and len(fields) == 2:
            layout = fields[1]
        elif fields[:1] == ["corner"] and len(fields) == 2:
            continue
        elif fields[:1] in (["sink"], ["east"]) and len(fields) == 5:
            kind, clock, late, early, pin = fields
            sinks.setdefault(clock, []).append((kind, float(late), float(early), pin))
        else:
            fail(f"unparsed line in {path}: {line}")
    if layout is None or not sinks:
        fail(f"{path} names no layout or no clock sinks")
    return sinks, layout


def read_corners(folder):
    corners = {corner: read_corner(f"{folder}/clocks_{corner}.txt") for corner in CORNERS}
    layouts = {layout for sinks, layout in corners.values()}
    if len(layouts) != 1:
        fail(f"the corners read different layouts: {' '.join(sorted(layouts))}")
    print(f"layout {layouts.pop()}")
    return {corner: sinks for corner, (sinks, layout) in corners.items()}
