#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

REGISTER = re.compile(r'^(DFF|SDF)')
MACRO = re.compile(r'^(fakeram|dual_clock_ram)')
GATE = re.compile(r'^ICG')
TIE = re.compile(r'^TIE(LO|HI)')


def read_output_pins(lefs):
    outputs = defaultdict(set)
    for lef in lefs:
        macro = None
        pin = None
        for line in open(lef):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and pin and words[1].startswith('OUTPUT'):
                outputs[macro].add(pin)
    return outputs


def unescape(name):
    return name[1:] if name.startswith('\\') else name


def read_netlist(path):
    """Instances as {name: (master, {pin: net})}, with constants as the nets 1'b0 and 1'b1."""
    text = open(path).read()
    instances = {}
    pattern = re.compile(r'^\s+([A-Za-z][\w]*)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\(\s*([^()]*?)\s*\)', body):
            if net:
                pins[pin] = unescape(net.strip())
        instances[unescape(name)] = (master, pins)
    return instances


def main():
    if len(sys.argv) < 5:
        raise SystemExit('usage: eco_cones.py NEW_NETLIST LAYOUT_NETLIST OUT.tcl LEF...')
    new_path, layout_path, out_path = sys.argv[1:4]
    outputs = read_output_pins(sys.argv[4:])
    new = read_netlist(new_path)
    layout = read_netlist(layout_path)

    def is_output(master, pin):
        if master not in outputs:
            raise SystemExit(f'no LEF view of {master}')
        return pin in outputs[master]

    # DRIVERS AND LOADS
    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in new.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                if net in driver:
                    raise SystemExit(f'net {net} has two drivers')
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    new_registers = {n for n, (m, p) in new.items() if REGISTER.match(m)}
    layout_registers = {n for n, (m, p) in layout.items() if REGISTER.match(m)}
    added = sorted(new_registers - layout_registers)
    lost = sorted(layout_registers - new_registers)
    if lost:
        raise SystemExit(f'{len(lost)} registers of the layout are not in the new netlist, such as {lost[0]}')

    # CHANGED REGISTERS
    # Registers whose data reaches a new register's output through logic alone.
    changed = set(added)
    seen = set()
    frontier = [new[r][1]['QN'] for r in added]
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master = new[name][0]
            if REGISTER.match(master):
                if pin == 'D':
                    changed.add(name)
                elif pin not in ('D',):
                    raise SystemExit(f'{name}/{pin} reads a new register')
            elif MACRO.match(master) or GATE.match(master):
                raise SystemExit(f'{name}/{pin} ({master}) reads a new register')
            else:
                for out_pin, out_net in new[name][1].items():
                    if is_output(master, out_pin):
                        frontier.append(out_net)

    # CONES
    cells = {}
    inputs = set()

    def reference(net):
        if net in ("1'b0", "1'b1"):
            raise SystemExit('a cone reads a bare constant')
        if net not in driver:
            return f'port/{net}'
        name, pin = driver[net]
        master = new[name][0]
        if REGISTER.match(master):
            return f'new/{net}' if name in changed and name not in layout_registers else f'reg/{name}/{pin}'
        if MACRO.match(master) or GATE.match(master):
            return f'pin/{name}/{pin}'
        return f'new/{net}'

    def take(net):
        if net not in driver:
            inputs.add(f'port/{net}')
            return
        name, pin = driver[net]
        master = new[name][0]
        if REGISTER.match(master) or MACRO.match(master) or GATE.match(master):
            if not (name in changed and name not in layout_registers):
                inputs.add(reference(net))
            return
        if name in cells:
            return
        cells[name] = master
        for in_pin, in_net in new[name][1].items():
            if not is_output(master, in_pin):
                take(in_net)

    for register in sorted(changed):
        take(new[register][1]['D'])

    # A new flop's clock is a clock gate's output, or else the clock of a register that the layout
    # has, whose tree it joins.
    def clock_reference(net):
        if net in driver and GATE.match(new[driver[net][0]][0]):
            return reference(net)
        for name, pin in loads.get(net, []):
            if pin == 'CLK' and name in layout_registers:
                return f'sameclock/{name}/CLK'
        raise SystemExit(f'clock net {net} reaches no register of the layout')

    # TCL DATA
    lines = []
    lines.append(f'# generated by flow/eco_cones.py from {new_path} and {layout_path}')
    lines.append('set eco_registers {')
    for register in sorted(changed):
        master, pins = new[register]
        kind = 'new' if register in added else 'changed'
        clock = clock_reference(pins['CLK'])
        lines.append(f'  {{{kind} {{{register}}} {master} {{{reference(pins["D"])}}} {{{clock}}} {{{reference(pins["QN"]) if kind == "new" else ""}}}}}')
    lines.append('}')
    lines.append('set eco_cells {')
    for name in sorted(cells):
        master = cells[name]
        pins = ' '.join(f'{pin} {{{reference(net)}}}' for pin, net in sorted(new[name][1].items()))
        lines.append(f'  {{{{{name}}} {master} {{{pins}}}}}')
    lines.append('}')
    with open(out_path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    print(f'registers: {len(added)} new, {len(changed) - len(added)} changed')
    for register in sorted(changed - set(added)):
        print(f'  changed {register}')
    print(f'cone cells: {len(cells)}')
    print(f'cone inputs: {len(inputs)}')
    masters = defaultdict(int)
    for master in cells.values():
        masters[master] += 1
    for master, count in sorted(masters.items(), key=lambda item: -item[1])[:12]:
        print(f'  {count:4d} {master}')


if __name__ == '__main__':
    main()
