#!/usr/bin/env python3
import argparse
import collections
import re

INSTANCE = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\($")
USAGE = re.compile(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$")


def cell_areas(report):
    areas = {}
    with open(report) as handle:
        for line in handle:
            match = USAGE.match(line)
            if match and int(match[1]):
                areas[match[3]] = float(match[2]) / int(match[1])
    return areas


def unit_of(instance):
    """The path down to the first instance of a unit, as in g_pair[0].u_queue_pair."""
    parts = instance.lstrip("\\").split(".")
    for depth, part in enumerate(parts):
        if part.startswith("u_"):
            return ".".join(parts[: depth + 1])
    return "(top level)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("usage")
    args = parser.parse_args()

    areas = cell_areas(args.usage)
    counts = collections.Counter()
    registers = collections.Counter()
    area = collections.Counter()
    with open(args.netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or match[1] not in areas:
                continue
            cell, instance = match[1], match[2]
            unit = unit_of(instance)
            counts[unit] += 1
            area[unit] += areas[cell]
            if cell.startswith(("DFF", "SDF")):
                registers[unit] += 1

    print(f"{'unit':40} {'cells':>8} {'flops':>8} {'area um2':>10}")
    for unit in sorted(counts, key=lambda name: -area[name]):
        print(f"{unit:40} {counts[unit]:8d} {registers[unit]:8d} {area[unit]:10.1f}")
    print(f"{'total':40} {sum(counts.values()):8d} {sum(registers.values()):8d} {sum(area.values()):10.1f}")


if __name__ == "__main__":
    main()
