import argparse
import re
import sys

import numpy

# Layer colours of the changed wires. The cells around them are drawn as grey outlines, the
# cells on the changed nets in light grey and the used spares in orange.
COLOURS = {"M1": (52, 101, 164), "M2": (78, 154, 6), "M3": (204, 0, 0), "M4": (117, 80, 123),
           "M5": (196, 160, 0), "M6": (206, 92, 0), "M7": (6, 152, 154)}
SPARE_COLOUR = (252, 175, 62)
PIN_CELL_COLOUR = (200, 200, 200)
OUTLINE_COLOUR = (176, 176, 176)
SCALE = 25.0  # pixels per micron
MARGIN_UM = 3.0


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = text.find(f"\nEND {name}", start.end() if start else 0)
    if start is None or end < 0:
        sys.exit(f"no {name} section")
    return text[start.end():end]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout_def")
    parser.add_argument("changes")
    parser.add_argument("used")
    parser.add_argument("picture", help="PPM file")
    parser.add_argument("lefs", nargs="+")
    arguments = parser.parse_args()

    text = open(arguments.layout_def).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = macro_sizes(arguments.lefs)
    lines = open(arguments.changes).read().splitlines()
    nets = lines[lines.index("# nets routed again") + 1:]
    nets = [net for net in nets if net]
    used = open(arguments.used).read().split()

    cells = {}
    for name, master, x, y, orient in re.findall(
            r"^    - (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section(text, "COMPONENTS"), re.M):
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name] = (master, float(x) / units, float(y) / units, width, height)

    wires = []
    pins = set()
    for block in section(text, "NETS").split("\n    - ")[1:]:
        name = block.split()[0]
        if name not in nets:
            continue
        pins.update(instance for instance, pin in re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0]))
        for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            layer = statement.split()[0]
            previous = None
            for x_text, y_text in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement):
                x = previous[0] if x_text == "*" else float(x_text) / units
                y = previous[1] if y_text == "*" else float(y_text) / units
                if previous is not None:
                    wires.append((layer, previous, (x, y)))
                previous = (x, y)
                if "RECT" in statement:
                    break
    if not wires:
        sys.exit("the changed nets have no wires")

    xs = [point[0] for _, a, b in wires for point in (a, b)]
    ys = [point[1] for _, a, b in wires for point in (a, b)]
    for name in used:
        master, x, y, width, height = cells[name]
        xs += [x, x + width]
        ys += [y, y + height]
    left, right = min(xs) - MARGIN_UM, max(xs) + MARGIN_UM
    bottom, top = max(0.0, min(ys) - MARGIN_UM), max(ys) + MARGIN_UM

    width_px, height_px = int((right - left) * SCALE) + 1, int((top - bottom) * SCALE) + 1
    image = numpy.full((height_px, width_px, 3), 255, dtype=numpy.uint8)

    def box(x0, y0, x1, y1, colour, outline=False):
        columns = sorted((int((x0 - left) * SCALE), int((x1 - left) * SCALE)))
        rows = sorted((int((top - y0) * SCALE), int((top - y1) * SCALE)))
        c0, c1 = max(0, columns[0]), min(width_px - 1, columns[1])
        r0, r1 = max(0, rows[0]), min(height_px - 1, rows[1])
        if c0 > c1 or r0 > r1:
            return
        if outline:
            image[r0, c0:c1 + 1] = image[r1, c0:c1 + 1] = colour
            image[r0:r1 + 1, c0] = image[r0:r1 + 1, c1] = colour
        else:
            image[r0:r1 + 1, c0:c1 + 1] = colour

    half = 1.5 / SCALE
    for name, (master, x, y, width, height) in cells.items():
        if x + width < left or x > right or y + height < bottom or y > top or master.startswith(("FILLER", "TAP")):
            continue
        if name in used:
            box(x, y, x + width, y + height, SPARE_COLOUR)
        elif name in pins:
            box(x, y, x + width, y + height, PIN_CELL_COLOUR)
        box(x, y, x + width, y + height, OUTLINE_COLOUR, outline=True)
    for layer in sorted({layer for layer, _, _ in wires}):
        for wire_layer, (x0, y0), (x1, y1) in wires:
            if wire_layer == layer:
                box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half,
                    COLOURS.get(layer, (0, 0, 0)))
    with open(arguments.picture, "wb") as handle:
        handle.write(f"P6 {width_px} {height_px} 255\n".encode())
        handle.write(image.tobytes())
    print(f"{arguments.picture}: {len(nets)} nets, {len(wires)} wire segments, {len(used)} used spares, "
          f"{right - left:.1f} x {top - bottom:.1f} um")


if __name__ == "__main__":
    main()
