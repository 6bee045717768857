#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def asynchronous_cells(library_paths):
    # A cell whose ff or latch group names a clear or preset.
    found = set()
    for path in library_paths:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            start = match.end()
            following = text.find("cell (", start)
            body = text[start:following if following > 0 else len(text)]
            if re.search(r"\b(ff|latch)\s*\(", body) and re.search(r"\b(clear|preset)\s*:", body):
                found.add(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--kit", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM"))
    options = parser.parse_args()

    libraries = sorted(glob.glob(os.path.join(options.kit, "asap7sc7p5t_SEQ_*_SS_*.lib*")))
    if not libraries:
        print(f"ERROR no sequential Liberty under {options.kit}")
        return 1
    asynchronous = asynchronous_cells(libraries)
    if not asynchronous:
        print("ERROR no cell with a clear or preset found in the kit, so the check would prove nothing")
        return 1
    if not os.path.isfile(options.netlist):
        print(f"ERROR no netlist {options.netlist}")
        return 1

    registers = 0
    offending = []
    for line in read_text(options.netlist).splitlines():
        match = re.match(r"\s*(\w+)\s+(\\?\S+)\s*\(", line)
        if not match:
            continue
        cell, instance = match.groups()
        if re.match(r"(S?DFF|SDF|DHL|DLL)", cell):
            registers += 1
        if cell in asynchronous:
            offending.append(f"{instance} ({cell})")
    if registers == 0:
        print(f"ERROR no register found in {options.netlist}")
        return 1

    print(f"FIGURE async_registers {len(offending)}")
    for name in offending[:20]:
        print(f"  {name}")
    if offending:
        print(f"FAIL {len(offending)} of {registers} registers have an asynchronous clear or preset")
        return 1
    print(f"PASS none of {registers} registers has an asynchronous clear or preset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
