import collections
import multiprocessing
import os
import re
import sys
import time

import klayout.db as db

METAL = re.compile(r"^(M\d+|V[1-9]\d*)$")


def stop(message):
    print(f"FAIL mask_layers: {message}")
    sys.exit(1)


# LAYER NAMES
# The display file names most layers and purposes, the technology's GDS map the rest (235/0).
def layer_names(platform):
    names = {}
    with open(os.path.join(platform, "KLayout", "asap7.lyp")) as handle:
        text = handle.read()
    for entry in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        source = re.search(r"<source>(\d+)/(\d+)@\d+</source>", entry)
        name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(.+?)\s*</name>", entry)
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = " ".join(name.group(1).split())
    with open(os.path.join(platform, "KLayout", "asap7.lyt")) as handle:
        for mapped in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", handle.read()):
            for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", mapped):
                names.setdefault((int(layer), int(datatype)), name)
    if not names:
        stop(f"no layer names in {platform}/KLayout")
    return names


def is_metal(name):
    return bool(name) and bool(METAL.match(re.split(r"[ .]", name)[0]))


# SHAPES
def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def texts(layout, top, index):
    found = collections.Counter()
    if index is None:
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


# Both hierarchies go into one store and are compared there, cell by cell where they agree.
def compare_layer(key):
    reference, reference_top, layout, layout_top, pairs, names = compared
    indexes = pairs[key]
    store = db.DeepShapeStore()
    regions = []
    for top, index in zip((reference_top, layout_top), indexes):
        regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
    difference = regions[0] ^ regions[1]
    areas = 0
    if not difference.is_empty():
        difference.flatten()
        areas = difference.merged().count()
    first = texts(reference, reference_top, indexes[0])
    second = texts(layout, layout_top, indexes[1])
    labels = sum(((first - second) + (second - first)).values())
    if not areas and not labels:
        return None
    name = names.get(key, "")
    return (f"{key[0]}/{key[1]}", name or "unnamed", "metal" if is_metal(name) else "base", areas, labels)


def main():
    if len(sys.argv) != 4:
        stop("usage: mask_layers.py REFERENCE.gds LAYOUT.gds OUTPUT")
    reference_path, layout_path, output = sys.argv[1:]
    names = layer_names(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"))
    start = time.time()
    reference, reference_top = read(reference_path)
    layout, layout_top = read(layout_path)
    if reference.dbu != layout.dbu:
        stop(f"database units differ: {reference.dbu} and {layout.dbu}")

    pairs = {}
    for source, which in ((reference, 0), (layout, 1)):
        for index in source.layer_indexes():
            info = source.get_info(index)
            pairs.setdefault((info.layer, info.datatype), [None, None])[which] = index

    # Four layers at a time, each in a process of its own that shares the two layouts as read.
    global compared
    compared = (reference, reference_top, layout, layout_top, pairs, names)
    with multiprocessing.get_context("fork").Pool(4) as pool:
        rows = [row for row in pool.map(compare_layer, sorted(pairs), chunksize=1) if row]

    # LIST
    lines = [f"# {layout_path} against {reference_path}, {len(pairs)} layers compared",
             f"{'layer':<8} {'name':<16} {'kind':<6} {'areas':>7} {'labels':>7}"]
    lines += [f"{row[0]:<8} {row[1]:<16} {row[2]:<6} {row[3]:>7} {row[4]:>7}" for row in rows]
    if not rows:
        lines.append("no layer differs")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"compared in {time.time() - start:.0f} s")

    base = [f"{row[0]} ({row[1]})" for row in rows if row[2] != "metal"]
    if base:
        stop(f"{len(base)} layers other than metal and via differ: {', '.join(base)}")
    print(f"PASS mask_layers: {len(rows)} metal and via layers differ")


main()
