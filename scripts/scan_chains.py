import re
import sys

import netlist

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")

# OUTPUT PIN POLARITY
# A scan flop that drives the chain from QN sends the complement of what SI took.
FLOP_OUTPUTS = {"QN": 1, "Q": 0}


def read_listing(path):
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        netlist.fail(f"cannot read chain listing {path}: {error.strerror}")
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            netlist.fail(f"unparsed chain line: {line}")
        index, domain, length, first, last = fields
        chains[int(index)] = (domain, int(length), first.replace("\\", ""), last.replace("\\", ""))
    return chains


def main():
    if len(sys.argv) != 4:
        netlist.fail("usage: scan_chains.py NETLIST CHAIN_LISTING OUT")
    netlist_path, listing_path, out_path = sys.argv[1:]
    instances, ports, aliases = netlist.read(netlist_path)
    nets = netlist.Nets(aliases)
    listing = read_listing(listing_path)
    if sorted(listing) != list(range(16)):
        netlist.fail(f"{listing_path} lists chains {sorted(listing)}, expected 0 to 15")

    # PIN INDEX
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if (SCAN_FLOP.match(master) and pin == "SI") or ((BUFFER.match(master) or INVERTER.match(master)) and pin == "A"):
                loads.setdefault(nets.find(net), []).append((name, master))
    port_of_net = {nets.find(port): port for port, direction in ports.items() if direction == "output"}

    # NEXT STAGE
    # From a net, pass buffers and inverters to the scan inputs and output ports they reach.
    def reach(net):
        found = []
        queue = [(nets.find(net), 0)]
        seen = set()
        while queue:
            net, invert = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in port_of_net:
                found.append(("port", port_of_net[net], invert))
            for name, master in loads.get(net, []):
                if SCAN_FLOP.match(master):
                    found.append(("flop", name, invert))
                else:
                    output = instances[name][1].get("Y")
                    if output:
                        queue.append((nets.find(output), invert ^ bool(INVERTER.match(master))))
        return found

    # TRACE
    rows = []
    failures = 0
    flop_count = sum(1 for master, pins in instances.values() if SCAN_FLOP.match(master))
    for index in range(16):
        scan_in = f"scan_in[{index}]"
        scan_out = f"scan_out[{index}]"
        if scan_in not in ports or scan_out not in ports:
            netlist.fail(f"netlist has no port {scan_in} or {scan_out}")
        order = []
        invert = 0
        found = reach(scan_in)
        while True:
            flops = [entry for entry in found if entry[0] == "flop"]
            outs = [entry for entry in found if entry[0] == "port" and entry[1].startswith("scan_out")]
            if len(flops) + len(outs) != 1:
                what = ", ".join(f"{kind} {name}" for kind, name, _ in flops + outs) or "nothing"
                netlist.fail(f"chain {index} after {len(order)} flops reaches {what}")
            kind, name, path_invert = (flops + outs)[0]
            invert ^= path_invert
            if kind == "port":
                if name != scan_out:
                    netlist.fail(f"chain {index} ends on {name}")
                break
            master, pins = instances[name]
            output = next((pin for pin in FLOP_OUTPUTS if pin in pins), None)
            if output is None or len(order) > flop_count:
                netlist.fail(f"chain {index} cannot leave {name} ({master})")
            order.append(name)
            invert ^= FLOP_OUTPUTS[output]
            found = reach(pins[output])

        domain, length, first, last = listing[index]
        agree = len(order) == length and order[0] == first and order[-1] == last
        failures += not agree
        print(f"chain {index:2d} {domain:8s} {len(order):5d} flops, {'inverting' if invert else 'in phase'}"
              f"{'' if agree else f', listing says {length} from {first} to {last}'}")
        rows.append((len(order), invert))

    # CLOCK GATE TEST ENABLES
    # A gate whose test enable does not come from scan_en stops its registers in shift, so name
    # them here for the simulation's verdict.
    drivers = {}
    for name, (master, pins) in instances.items():
        if (BUFFER.match(master) or INVERTER.match(master)) and "Y" in pins and "A" in pins:
            drivers[nets.find(pins["Y"])] = nets.find(pins["A"])
    scan_enable = nets.find("scan_en")
    loose = []
    for name, (master, pins) in instances.items():
        if master.startswith("ICG"):
            net = nets.find(pins.get("SE", ""))
            for _ in range(16):
                if net == scan_enable or net not in drivers:
                    break
                net = drivers[net]
            if net != scan_enable:
                loose.append(name)
    if loose:
        print(f"NOTE {len(loose)} clock gates take their test enable from elsewhere than scan_en, such as {loose[0]}")

    with open(out_path, "w") as out:
        for length, invert in rows:
            out.write(f"{(length << 1) | invert:08x}\n")
    total = sum(length for length, _ in rows)
    print(f"{total} of {flop_count} scan flops on the chains")
    if failures or total != flop_count:
        print(f"FAIL {failures} chains disagree with the listing, {flop_count - total} scan flops off the chains")
        sys.exit(1)


if __name__ == "__main__":
    main()
