#!/usr/bin/env python3
import argparse
import collections
import os
import sys


def rows(path):
    if not os.path.exists(path):
        sys.exit(f"ERROR {path} is missing")
    with open(path) as handle:
        return [line.split() for line in handle if line.strip() and not line.startswith("#")]


class Layout:
    def __init__(self, folder, label):
        self.label = label
        self.registers = {}
        for row in rows(os.path.join(folder, "tree.registers")):
            name, domain, kind, gate, above, below, leaf, arrival, shift = row
            self.registers[name] = dict(domain=domain, kind=kind, gate=gate, above=int(above),
                                        below=int(below), arrival=float(arrival), shift=float(shift))
        self.cells = {}
        for stage in ("cts", "final"):
            path = os.path.join(folder, f"{stage}.hold_cells")
            if stage == "cts" or os.path.exists(path):
                self.cells[stage] = rows(path)
        self.hops = {(launch, capture) for launch, capture, _ in rows(os.path.join(folder, "cts.chain"))}

    def branch(self, name):
        entry = self.registers.get(name)
        if entry is None:
            return "other"
        if entry["kind"] == "gated":
            return f"{entry['domain']}/gated@{entry['above']}"
        return f"{entry['domain']}/{entry['kind']}"


def pin_kind(layout, name, pin):
    if name == "port":
        return "port"
    if pin in ("D", "SI", "SE"):
        return pin if name in layout.registers else f"{pin} (other)"
    if "[" in pin or pin in ("rd_en", "we_in"):
        return "memory"
    return "logic"


def by_pin(layout, stage):
    table = collections.defaultdict(lambda: [0, 0.0])
    for name, pin, count, share, *_ in layout.cells[stage]:
        kind = pin_kind(layout, name, pin)
        table[kind][0] += 1
        table[kind][1] += float(share)
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="trace folder of the older layout")
    parser.add_argument("new", help="trace folder of the newer layout")
    parser.add_argument("--labels", default="base,new")
    args = parser.parse_args()
    labels = args.labels.split(",")
    base, new = Layout(args.base, labels[0]), Layout(args.new, labels[1])

    # HOLD CELLS BY PIN
    print("hold cells by the pin they end on (cells, with ends in parentheses)")
    columns = [(layout, stage) for layout in (base, new) for stage in layout.cells]
    tables = [by_pin(layout, stage) for layout, stage in columns]
    kinds = sorted({kind for table in tables for kind in table})
    header = "".join(f"{layout.label + ' ' + stage:>20}" for layout, stage in columns)
    print(f"{'pin':<12}{header}")
    for kind in kinds:
        cells = "".join(f"{table[kind][1]:>12.0f} ({table[kind][0]:>5})" for table in tables)
        print(f"{kind:<12}{cells}")
    totals = "".join(f"{sum(v[1] for v in table.values()):>12.0f} ({sum(v[0] for v in table.values()):>5})"
                     for table in tables)
    print(f"{'all':<12}{totals}")

    # SCAN HOPS WITH HOLD CELLS
    for layout, other in ((base, new), (new, base)):
        print(f"\n{layout.label}: tree stage's hold cells on scan inputs, by launch and capture branch")
        print(f"{'launch':<22}{'capture':<22}{'hops':>6}{'cells':>8}{'kept':>6}{'skew_ps':>9}")
        groups = collections.defaultdict(lambda: [0, 0.0, 0, []])
        for name, pin, count, share, launch in layout.cells["cts"]:
            if pin != "SI" or launch == "-":
                continue
            key = (layout.branch(launch), layout.branch(name))
            group = groups[key]
            group[0] += 1
            group[1] += float(share)
            group[2] += (launch, name) in other.hops
            if launch in layout.registers and name in layout.registers:
                group[3].append(layout.registers[name]["shift"] - layout.registers[launch]["shift"])
        for key, (hops, cells, kept, skews) in sorted(groups.items(), key=lambda item: -item[1][1])[:16]:
            skew = sum(skews) / len(skews) if skews else float("nan")
            print(f"{key[0]:<22}{key[1]:<22}{hops:>6}{cells:>8.0f}{kept:>6}{skew:>9.1f}")
        hops = [(launch, name) for name, pin, count, share, launch in layout.cells["cts"] if pin == "SI"]
        spares = sum(1 for hop in hops if any(part.startswith("spare_") for part in hop))
        kept = sum(1 for hop in hops if hop in other.hops)
        print(f"scan inputs with hold cells: {len(hops)}, hops that touch a spare: {spares}, "
              f"hops also in {other.label}'s chains: {kept}")

    # CHAIN HOPS
    print(f"\nchain hops: {base.label} {len(base.hops)}, {new.label} {len(new.hops)}, "
          f"in both {len(base.hops & new.hops)}, "
          f"{new.label} hops with a spare {sum(1 for hop in new.hops if any(p.startswith('spare_') for p in hop))}")

    # GATES HIGH ON THE ROOT TREE
    for layout in (base, new):
        placed = set()
        registers = collections.Counter()
        for entry in layout.registers.values():
            if entry["kind"] == "gated" and entry["domain"] == "core_clk":
                registers[entry["above"]] += 1
                placed.add((entry["above"], entry["gate"]))
        gates = collections.Counter(above for above, _ in placed)
        print(f"{layout.label}: core_clk gates by buffers above them: "
              + ", ".join(f"{above}: {gates[above]} gates, {registers[above]} registers" for above in sorted(gates)))


if __name__ == "__main__":
    main()
