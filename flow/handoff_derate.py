import re
import sys

EDGE_ARCS = ("rising_edge", "falling_edge")
TREE_ARCS = {"min_clock_tree_path": "early", "max_clock_tree_path": "late"}


def fail(message):
    print(f"FAIL handoff_derate: {message}")
    sys.exit(1)


# The constraints' derates without an object, which must be the same on cells and nets.
def derates(sdc_path):
    found = {}
    for line in open(sdc_path):
        match = re.match(r"^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell_delay|net_delay)\s*$", line)
        if match:
            found[(match.group(1), match.group(3))] = float(match.group(2))
    result = {}
    for side in ("early", "late"):
        cell = found.get((side, "cell_delay"))
        net = found.get((side, "net_delay"))
        if cell is None or net is None or cell != net:
            fail(f"{sdc_path} gives no single {side} derate for cells and nets: cells {cell}, nets {net}")
        result[side] = cell
    return result


def scale_values(block, factor):
    def scale_numbers(match):
        numbers = [f"{float(number) * factor:.2f}" for number in match.group(1).split(",")]
        return '"' + ",".join(numbers) + '"'

    def scale_group(match):
        return match.group(1) + re.sub(r'"([-0-9.e,]+)"', scale_numbers, match.group(2)) + match.group(3)

    return re.subn(r"(cell_(?:rise|fall)\([^)]*\) \{)(.*?)(\})", scale_group, block, flags=re.S)


def main():
    if len(sys.argv) != 4:
        fail("usage: handoff_derate.py MODEL_SDC LIBERTY_IN LIBERTY_OUT")
    sdc_path, in_path, out_path = sys.argv[1:]
    factors = derates(sdc_path)
    text = open(in_path).read()
    counts = {"early": 0, "late": 0}

    # The writer keeps each output's early arc in a group with an sdf_cond beside the late one.
    def derate_block(match):
        block = match.group(0)
        kind = re.search(r"timing_type : (\w+);", block)
        if not kind:
            fail(f"a timing group without a type in {in_path}")
        kind = kind.group(1)
        if kind in EDGE_ARCS:
            side = "early" if "sdf_cond" in block else "late"
        elif kind in TREE_ARCS:
            side = TREE_ARCS[kind]
        else:
            return block
        block, tables = scale_values(block, factors[side])
        if tables == 0:
            fail(f"a {kind} group without delay tables in {in_path}")
        counts[side] += 1
        return block

    text = re.sub(r"\n      timing\(\) \{.*?\n      \}", derate_block, text, flags=re.S)
    if counts["early"] == 0 or counts["late"] == 0:
        fail(f"{in_path} has no early or no late clock-to-output and clock tree groups: {counts}")
    note = (f"/* Clock-to-output and clock tree delays derated by flow/handoff_derate.py, "
            f"early {factors['early']} and late {factors['late']}, as in {sdc_path}. */\n")
    lines = text.split("\n", 1)
    open(out_path, "w").write(lines[0] + "\n" + note + lines[1])
    print(f"{out_path}: {counts['early']} early groups by {factors['early']}, {counts['late']} late groups by {factors['late']}")


if __name__ == "__main__":
    main()
