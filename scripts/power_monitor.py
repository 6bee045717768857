import argparse
import sys

CLOCK_PORTS = ["core_clk", "fab_clk", "tod_clk", "apb_clk"]


def fail(message):
    print(f"ERROR {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description="Counting module for the clock and data activity of the register groups.")
    parser.add_argument("groups", help="register groups written by power_groups.py --groups")
    parser.add_argument("module", help="SystemVerilog file to write, bound into the bench's top")
    parser.add_argument("--conditions", help="load conditions to count: label, domain and RTL expression, with @ for the design")
    parser.add_argument("--bench", default="ribwort_mpcp_tb", help="the bench's top module")
    parser.add_argument("--design", default="dut", help="the design's instance in the bench")
    options = parser.parse_args()
    try:
        lines = open(options.groups).read().splitlines()
    except OSError as error:
        fail(f"cannot read {options.groups}: {error.strerror}")
    if not lines:
        fail(f"{options.groups} holds no groups")

    top = f"{options.bench}.{options.design}"
    body, report = [], []

    # DOMAIN CYCLES
    for port in CLOCK_PORTS:
        body.append(f"integer cycles_{port} = 0;")
        body.append(f"always @(posedge {options.bench}.{port}) cycles_{port} = cycles_{port} + 1;")
        report.append(f'    $display("ACTIVITY cycles {port} %0d", cycles_{port});')

    # GROUPS
    # A register changes only at a rising edge, so each group is sampled at the falling edge of its
    # domain clock, where no update can race the comparison.
    for line in lines:
        fields = line.split("\t")
        if len(fields) != 6 or fields[2] not in ("free", "gated") or fields[3] not in CLOCK_PORTS:
            fail(f"unparsed line in {options.groups}: {line[:80]}")
        key, name, kind, domain, clock, bits = fields
        bits = bits.split()
        body.append("")
        body.append(f"// {name}")
        body.append(f"wire [{len(bits) - 1}:0] value_{key} = {{{', '.join(f'{top}.{bit}' for bit in bits)}}};")
        body.append(f"reg [{len(bits) - 1}:0] last_{key};")
        body.append(f"integer changed_{key} = 0;")
        body.append(f"integer clocked_{key} = 0;")
        body.append(f"integer toggles_{key} = 0;")
        body.append(f"reg seen_{key} = 1'b0;")
        body.append(f"always @(negedge {options.bench}.{domain}) begin")
        body.append(f"    if (seen_{key} && value_{key} !== last_{key}) begin")
        body.append(f"        changed_{key} = changed_{key} + 1;")
        body.append(f"        toggles_{key} = toggles_{key} + $countones(value_{key} ^ last_{key});")
        body.append("    end")
        body.append(f"    seen_{key} = 1'b1;")
        body.append(f"    last_{key} = value_{key};")
        body.append("end")
        if kind == "gated":
            body.append(f"always @(posedge {top}.{clock}) clocked_{key} = clocked_{key} + 1;")
        report.append(f'    $display("ACTIVITY group {key} {name} %0d %0d %0d %0d", cycles_{domain}, clocked_{key}, changed_{key}, toggles_{key});')

    # LOAD CONDITIONS
    # A condition is sampled where the groups are, just before the rising edge that it steers.
    conditions = []
    if options.conditions:
        try:
            conditions = open(options.conditions).read().splitlines()
        except OSError as error:
            fail(f"cannot read {options.conditions}: {error.strerror}")
    for index, line in enumerate(conditions):
        fields = line.split("\t")
        if len(fields) != 3 or fields[1] not in CLOCK_PORTS or "@" not in fields[2]:
            fail(f"unparsed line in {options.conditions}: {line[:80]}")
        label, domain, expression = fields
        body.append("")
        body.append(f"// {label} loads")
        body.append(f"integer high_c{index} = 0;")
        body.append(f"always @(negedge {options.bench}.{domain})")
        body.append(f"    if ({expression.replace('@', top)}) high_c{index} = high_c{index} + 1;")
        report.append(f'    $display("ACTIVITY condition {label} %0d %0d", cycles_{domain}, high_c{index});')

    with open(options.module, "w") as out:
        out.write("module power_activity;\n\n")
        out.write("\n".join(body) + "\n\n")
        out.write("final begin\n" + "\n".join(report) + "\nend\n\nendmodule\n\n")
        out.write(f"bind {options.bench} power_activity activity ();\n")
    print(f"{len(lines)} groups and {len(conditions)} load conditions counted in {options.module}")


if __name__ == "__main__":
    main()
