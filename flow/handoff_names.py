import re
import sys

SUFFIX = "_net"
NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def fail(message):
    print(f"FAIL handoff_names: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# NETS NAMED AS CELLS
# The spare stage names each tie net after its tie cell. A Verilog module keeps nets and
# instances in one scope, so some simulators and netlist readers refuse such a netlist, and in the
# SPEF a node of the net reads as a pin of the cell. The hand-off renames each such net with a
# suffix, the same in both netlists and the parasitics, and leaves every cell's name as laid out.
def clashes(text, path):
    wires = set(re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?([A-Za-z_][A-Za-z0-9_$]*)\s*;", text, re.M))
    cells = set(re.findall(r"^\s*[A-Za-z_][A-Za-z0-9_$]*\s+([A-Za-z_][A-Za-z0-9_$]*)\s*\(", text, re.M))
    found = wires & cells
    taken = sorted(name + SUFFIX for name in found if name + SUFFIX in wires | cells)
    if taken:
        fail(f"{path} already names {taken[0]}, which a renamed net would take")
    return found


def rename_verilog(source, out_path):
    text = read_text(source)
    found = clashes(text, source)

    def net(match):
        return match.group(1) + match.group(2) + (SUFFIX if match.group(2) in found else "") + match.group(3)

    text = re.sub(r"^(\s*wire\s+)([A-Za-z_][A-Za-z0-9_$]*)(\s*;)", net, text, flags=re.M)
    text = re.sub(r"(\(\s*)([A-Za-z_][A-Za-z0-9_$]*)(\s*\))", net, text)
    if found:
        uses = {}
        for token in NAME.findall(text):
            if token in found:
                uses[token] = uses.get(token, 0) + 1
        left = sorted(name for name in found if uses.get(name) != 1)
        if left:
            fail(f"{source} uses {left[0]} where it cannot be renamed, beside the cell of that name")
    open(out_path, "w").write(text)
    print(f"{out_path}: {len(found)} nets named as cells renamed with {SUFFIX}")


# The name map gives a net and a cell of one name two indices. The index that a D_NET section
# opens is the net's.
def rename_spef(source, out_path):
    text = read_text(source)
    names = {}
    section = re.search(r"^\*NAME_MAP\n(.*?)(?=^\*[A-Z])", text, re.M | re.S)
    if not section:
        fail(f"{source} has no name map")
    for index, name in re.findall(r"^(\*\d+) (\S+)$", section.group(1), re.M):
        names.setdefault(name, []).append(index)
    nets = set(re.findall(r"^\*D_NET (\*\d+) ", text, re.M))
    renamed = {}
    for name, indices in names.items():
        if len(indices) < 2:
            continue
        owners = [index for index in indices if index in nets]
        if len(owners) != 1 or name + SUFFIX in names:
            fail(f"{source} maps {name} to {', '.join(indices)}, of which {len(owners)} open a net")
        renamed[owners[0]] = name + SUFFIX

    def entry(match):
        return f"{match.group(1)} {renamed.get(match.group(1), match.group(2))}"

    start, end = section.span(1)
    text = text[:start] + re.sub(r"^(\*\d+) (\S+)$", entry, section.group(1), flags=re.M) + text[end:]
    open(out_path, "w").write(text)
    print(f"{out_path}: {len(renamed)} nets named as cells renamed with {SUFFIX}")


def main():
    command = sys.argv[1] if len(sys.argv) > 1 else ""
    if command == "verilog" and len(sys.argv) == 4:
        rename_verilog(*sys.argv[2:])
    elif command == "spef" and len(sys.argv) == 4:
        rename_spef(*sys.argv[2:])
    else:
        fail("usage: handoff_names.py verilog|spef IN OUT")


if __name__ == "__main__":
    main()
