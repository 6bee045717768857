import re
import sys

import netlist

LIMIT_PCT = 25.0
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = {"dual_clock_ram_128x64", "fakeram_256x64"}


def main():
    if len(sys.argv) != 2:
        netlist.fail("usage: slvt_share.py NETLIST")
    instances, ports, aliases = netlist.read(sys.argv[1])

    # COUNT BY FLAVOUR
    # Taps, fillers and decaps carry no logic and stay out of the count, as do the memories.
    flavours = {"R": 0, "L": 0, "SL": 0}
    left_out = 0
    for name, (master, pins) in instances.items():
        match = CELL.match(master)
        if master in MACROS or (match and PHYSICAL_ONLY.match(match.group(1))):
            left_out += 1
        elif match:
            flavours[match.group(2)] += 1
        else:
            netlist.fail(f"{name} is a {master}, neither a kit cell nor a memory")
    total = sum(flavours.values())
    if total == 0:
        netlist.fail("no standard cells")
    share = 100.0 * flavours["SL"] / total

    print(f"netlist {sys.argv[1]}")
    print(f"{total} standard cells: {flavours['R']} RVT, {flavours['L']} LVT, {flavours['SL']} SLVT; "
          f"{left_out} taps, fillers and memories left out")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict} slvt_share: {share:.2f}% of standard cells are SLVT, limit {LIMIT_PCT:.0f}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
