import argparse
import bisect
import re
import sys

import layout

REACH_LIMIT_UM = 30.0
AREA_LIMIT_PCT = 2.0
DOMAINS = ["core_clk", "fab_clk", "tod_clk", "apb_clk"]
GATES = {"inv": "INVx1", "buf": "BUFx2", "delay": "HB1xp67", "nand2": "NAND2x1", "nor2": "NOR2x1",
         "aoi22": "AOI22x1", "oai22": "OAI22x1", "xor2": "XOR2x1", "oa332": "OA332x1"}
FLOP = "SDFHx1"
TIE = "TIELOx1"
FLAVOUR = "_ASAP7_75t_R"
DELAY_KINDS = ("buf", "delay")
SPARE = re.compile(r"^spare_(\d+)_(?:(inv)_\d+|(" + "|".join(kind for kind in GATES if kind != "inv")
                   + r")|flop_(" + "|".join(DOMAINS) + r")_\d+|(tie)_\d+)$")

# Repair buffers scan_en and the scan paths with inverter pairs and hold cells too, so every trace
# passes them and counts the inversions.
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF")
STEP_LIMIT = 200


def read_used(path):
    used = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        layout.fail(f"cannot read the used spare list {path}: {error.strerror}")
    for line in lines:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) > 2 or (len(fields) == 2 and fields[1] != "delay"):
            layout.fail(f"unparsed line in {path}: {line}")
        used[fields[0]] = len(fields) == 2
    return used


def read_chain_domains(path):
    domains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        layout.fail(f"cannot read chain listing {path}: {error.strerror}")
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or fields[1] not in DOMAINS:
            layout.fail(f"unparsed chain line in {path}: {line}")
        domains[int(fields[0])] = fields[1]
    if not domains:
        layout.fail(f"{path} lists no chains")
    return domains


class Spare:
    def __init__(self, component, cluster, kind, domain):
        self.component = component
        self.cluster = cluster
        self.kind = kind  # a gate kind, flop or tie
        self.domain = domain


class Connectivity:
    """Drivers and loads of every net, and traces through buffers and clock gates."""

    def __init__(self, design):
        self.design = design
        self.driver = {}
        self.loads = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    direction = design.ports.get(pin, (None, "INOUT"))[1]
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                elif design.components[instance].master.pins.get(pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.mux_domains = {}

    def master(self, instance):
        return self.design.components[instance].master.name

    def pin_net(self, instance, pin):
        return self.design.net_of.get((instance, pin))

    def up(self, net):
        """The first driver above a net that is not a buffer, and the inversions on the way."""
        inversions = 0
        for _ in range(STEP_LIMIT):
            source = self.driver.get(net)
            if source is None or source[0] == "PIN" or not BUFFER.match(self.master(source[0])):
                return source, inversions
            inversions += bool(INVERTER.match(self.master(source[0])))
            net = self.pin_net(source[0], "A")
        return None, inversions

    def down(self, net):
        """The loads a net reaches through buffers, as (instance, pin) or ("PIN", port)."""
        ends = []
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance != "PIN" and pin == "A" and BUFFER.match(self.master(instance)):
                    queue.append(self.pin_net(instance, "Y"))
                else:
                    ends.append((instance, pin))
        return ends

    def mux_domain(self, instance):
        """The one functional clock port among a clock mux's inputs."""
        if instance not in self.mux_domains:
            ports = set()
            for pin, direction in self.design.components[instance].master.pins.items():
                net = self.pin_net(instance, pin)
                if direction == "INPUT" and net:
                    source, _ = self.up(net)
                    if source and source[0] == "PIN" and source[1] in DOMAINS:
                        ports.add(source[1])
            self.mux_domains[instance] = ports.pop() if len(ports) == 1 else None
        return self.mux_domains[instance]

    def clock(self, instance):
        """Domain, clock gates passed, inversions and root of a register's clock pin."""
        net = self.pin_net(instance, "CLK")
        gates = []
        inversions = 0
        for _ in range(STEP_LIMIT):
            source, steps = self.up(net)
            inversions += steps
            if source is None:
                return None, gates, inversions, "nothing"
            if source[0] == "PIN":
                return (source[1] if source[1] in DOMAINS else None), gates, inversions, f"port {source[1]}"
            if CLOCK_GATE.match(self.master(source[0])):
                gates.append(source[0])
                net = self.pin_net(source[0], "CLK")
                continue
            return self.mux_domain(source[0]), gates, inversions, source[0]
        return None, gates, inversions, "a loop"


def is_register(master):
    return master.kind == "cell" and "CLK" in master.pins and ("Q" in master.pins or "QN" in master.pins)


def output_pin(master):
    return "QN" if "QN" in master.pins else "Q"


# NEAREST SPARE
# Sites sorted by x, searched outward from the query's x until x alone is farther than the best.
class Sites:
    def __init__(self, points):
        self.points = sorted(points)
        self.xs = [point[0] for point in self.points]

    def nearest(self, x, y):
        best = float("inf")
        right = bisect.bisect_left(self.xs, x)
        left = right - 1
        while left >= 0 or right < len(self.xs):
            if right < len(self.xs):
                if self.xs[right] - x >= best:
                    right = len(self.xs)
                else:
                    best = min(best, self.xs[right] - x + abs(self.points[right][1] - y))
                    right += 1
            if left >= 0:
                if x - self.xs[left] >= best:
                    left = -1
                else:
                    best = min(best, x - self.xs[left] + abs(self.points[left][1] - y))
                    left -= 1
        return best


def worst_distance(cells, sites):
    worst, setter = -1.0, None
    for name, (x, y) in cells:
        distance = sites.nearest(x, y)
        if distance > worst:
            worst, setter = distance, name
    return worst, setter


def listed(names, limit=3):
    names = sorted(names)
    text = ", ".join(names[:limit])
    return text + (f" and {len(names) - limit} more" if len(names) > limit else "")


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a layout against their coverage, area and wiring rules.")
    parser.add_argument("layout")
    parser.add_argument("chains", help="the flow's scan chain listing")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--used", help="spares that a fix has used, one a line, with delay for a hold delay")
    options = parser.parse_args()

    masters = layout.read_lefs(options.lefs)
    design = layout.Layout(options.layout, masters)
    chain_domains = read_chain_domains(options.chains)
    used = read_used(options.used) if options.used else {}
    wiring = Connectivity(design)
    broken = {}

    def breaks(name, rule):
        broken.setdefault(name, []).append(rule)

    # SPARES BY NAME
    spares = {}
    for name, component in design.components.items():
        if not name.startswith("spare_"):
            continue
        found = SPARE.match(name)
        if not found:
            breaks(name, "name fits no spare kind")
            continue
        cluster, inverter, gate, domain, tie = found.groups()
        kind = inverter or gate or ("flop" if domain else tie)
        expected = {"flop": FLOP, "tie": TIE}.get(kind, GATES.get(kind)) + FLAVOUR
        if component.master.name != expected:
            breaks(name, f"is {component.master.name}, expected {expected}")
        if component.x is None:
            breaks(name, "is not placed")
        spares[name] = Spare(component, int(cluster), kind, domain)

    unknown = sorted(name for name in used if name not in spares)
    tied = sorted(name for name in used if name in spares and spares[name].kind == "tie")
    misused = sorted(name for name, delay in used.items() if delay and name in spares and spares[name].kind not in DELAY_KINDS)

    # AREA
    cell_area = sum(component.master.area() for component in design.components.values()
                    if component.master.kind == "cell")
    spare_area = sum(spare.component.master.area() for spare in spares.values())
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    clusters = sorted({spare.cluster for spare in spares.values()})

    # COVERAGE
    # The reach target belongs to the placement, which a metal-only fix cannot change, so it is
    # judged with every spare as placed. The reach left to the unused spares is reported beside it.
    cells = [(name, component.centre()) for name, component in design.components.items()
             if component.master.kind == "cell" and component.x is not None and name not in spares]
    domain_of = {}
    for name, component in design.components.items():
        if is_register(component.master):
            domain_of[name] = wiring.clock(name)[0]
    print(f"layout {options.layout}")
    print(f"{len(clusters)} clusters, {len(spares)} spare cells, {spare_area:.2f} um2 of "
          f"{cell_area:.1f} um2 of standard cells")
    print(f"reach judged with all spares as placed, limit {REACH_LIMIT_UM:.0f} um; unused spares' reach reported only")
    print(f"{'kind':8s} {'spares':>6s} {'unused':>6s} {'all um':>7s} {'unused um':>9s}  set by")
    failures = []
    missing = []
    far = []
    thin = []
    worst_gate = 0.0
    worst_gate_unused = 0.0
    for kind in GATES:
        sites = [(name, spare.component.centre()) for name, spare in spares.items()
                 if spare.kind == kind and spare.component.x is not None]
        free = [site for name, site in sites if name not in used]
        if not sites:
            missing.append(kind)
            worst_gate = worst_gate_unused = float("inf")
            print(f"{kind:8s} {0:6d} {0:6d} {'-':>7s} {'-':>9s}")
            continue
        worst, setter = worst_distance(cells, Sites([site for name, site in sites]))
        left, left_setter = worst_distance(cells, Sites(free)) if free else (float("inf"), "-")
        worst_gate = max(worst_gate, worst)
        worst_gate_unused = max(worst_gate_unused, left)
        print(f"{kind:8s} {len(sites):6d} {len(free):6d} {worst:7.1f} {left:9.1f}  {setter}"
              + (f", unused {left_setter}" if left_setter != setter else ""))
        if worst > REACH_LIMIT_UM:
            far.append(f"{kind} {worst:.1f} um from {setter}")
        if left > REACH_LIMIT_UM:
            thin.append(f"{kind} {left:.1f} um from {left_setter}")
    if missing:
        failures.append(f"no spare {', '.join(missing)}")
    if far:
        failures.append(f"gate coverage over {REACH_LIMIT_UM:.0f} um: {', '.join(far)}")

    print(f"{'domain':8s} {'flops':>6s} {'spares':>6s} {'unused':>6s} {'all um':>7s} {'unused um':>9s}  set by")
    missing = []
    far = []
    worst_flop = 0.0
    worst_flop_unused = 0.0
    for domain in DOMAINS:
        flops = [(name, design.components[name].centre()) for name, found in domain_of.items()
                 if found == domain and name not in spares and design.components[name].x is not None]
        sites = [(name, spare.component.centre()) for name, spare in spares.items()
                 if spare.kind == "flop" and spare.domain == domain and spare.component.x is not None]
        free = [site for name, site in sites if name not in used]
        if not sites:
            missing.append(domain)
            worst_flop = worst_flop_unused = float("inf")
            print(f"{domain:8s} {len(flops):6d} {0:6d} {0:6d} {'-':>7s} {'-':>9s}")
            continue
        worst, setter = worst_distance(flops, Sites([site for name, site in sites])) if flops else (0.0, "-")
        if not flops:
            left, left_setter = 0.0, "-"
        else:
            left, left_setter = worst_distance(flops, Sites(free)) if free else (float("inf"), "-")
        worst_flop = max(worst_flop, worst)
        worst_flop_unused = max(worst_flop_unused, left)
        print(f"{domain:8s} {len(flops):6d} {len(sites):6d} {len(free):6d} {worst:7.1f} {left:9.1f}  {setter}"
              + (f", unused {left_setter}" if left_setter != setter else ""))
        if worst > REACH_LIMIT_UM:
            far.append(f"{domain} {worst:.1f} um from {setter}")
        if left > REACH_LIMIT_UM:
            thin.append(f"{domain} flop {left:.1f} um from {left_setter}")
    if missing:
        failures.append(f"no spare flop of {', '.join(missing)}")
    if far:
        failures.append(f"flop coverage over {REACH_LIMIT_UM:.0f} um: {', '.join(far)}")
    if thin:
        print(f"NOTE the unused spares reach past {REACH_LIMIT_UM:.0f} um: {', '.join(thin)}")
    untraced = sorted(name for name, found in domain_of.items() if found is None and name not in spares)
    if untraced:
        failures.append(f"{len(untraced)} registers trace to no clock domain ({listed(untraced)})")

    print(f"FIGURE spare_clusters {len(clusters)}")
    print(f"FIGURE spare_area_pct {share:.3f}")
    print(f"FIGURE spare_gate_reach_um {worst_gate:.1f}")
    print(f"FIGURE spare_flop_reach_um {worst_flop:.1f}")
    print(f"FIGURE spare_gate_reach_unused_um {worst_gate_unused:.1f}")
    print(f"FIGURE spare_flop_reach_unused_um {worst_flop_unused:.1f}")
    if share > AREA_LIMIT_PCT:
        failures.append(f"spares take {share:.2f}% of the standard-cell area, limit {AREA_LIMIT_PCT:.0f}%")

    # TIES
    def tie_of(spare, pin):
        """What is wrong with a spare input's net as a tie of its own cluster, or None."""
        net = wiring.pin_net(spare.component.name, pin)
        if net is None:
            return f"input {pin} floats"
        found = re.match(r"^spare_(\d+)_low_(\d+)$", net)
        source = wiring.driver.get(net)
        tie = f"spare_{found.group(1)}_tie_{found.group(2)}" if found else None
        if not found or int(found.group(1)) != spare.cluster or source is None or source[0] != tie \
                or not wiring.master(tie).startswith("TIELO"):
            return f"input {pin} on net {net}, not a tie of cluster {spare.cluster}"
        return None

    for name, spare in spares.items():
        if spare.kind != "tie":
            continue
        net = wiring.pin_net(name, "L")
        if net is None:
            continue
        own = re.sub(r"_tie_(\d+)$", r"_low_\1", name)
        if net != own:
            breaks(name, f"drives net {net}, not {own}")
        others = [instance for instance, pin in wiring.loads.get(net, []) if instance not in spares]
        if others:
            breaks(name, f"drives {listed(others)} besides spares")

    # USED SPARES
    # A used spare is held to the wiring its fix gave it. A used buffer fed straight from an input
    # port stands as that port's buffer, so the port net must reach nothing else.
    def feed_of(spare, pin):
        """What is wrong with a used spare input's net, or None."""
        name = spare.component.name
        net = wiring.pin_net(name, pin)
        if net is None:
            return f"input {pin} floats"
        source = wiring.driver.get(net)
        if re.match(r"^spare_\d+_low_\d+$", net) or (source and source[0] != "PIN" and wiring.master(source[0]).startswith("TIE")):
            return f"input {pin} on tie net {net}"
        if source is None:
            return f"input {pin} on net {net}, which has no driver"
        if source[0] == "PIN" and spare.kind in DELAY_KINDS:
            others = [f"{instance} {load}" for instance, load in wiring.loads.get(net, []) if (instance, load) != (name, pin)]
            if others:
                return f"input {pin} on port net {net}, which also reaches {listed(others)}"
        return None

    # GATES
    for name, spare in spares.items():
        if spare.kind not in GATES:
            continue
        for pin, direction in spare.component.master.pins.items():
            if direction == "INPUT":
                problem = feed_of(spare, pin) if name in used else tie_of(spare, pin)
                if problem:
                    breaks(name, problem)
            elif direction == "OUTPUT":
                net = wiring.pin_net(name, pin)
                loads = wiring.loads.get(net, []) if net else []
                if name in used and not loads:
                    breaks(name, f"output {pin} drives nothing")
                elif name not in used and loads:
                    breaks(name, f"output {pin} drives {listed(instance + ' ' + load for instance, load in loads)}")

    # CHAINS
    # Walk every chain from its scan input, so that a spare flop off every chain shows.
    chain_of = {}
    for port, (net, direction) in design.ports.items():
        found = re.match(r"^scan_in\[(\d+)\]$", port)
        if not found or direction != "INPUT":
            continue
        index = int(found.group(1))
        for _ in range(len(design.components)):
            ends = [(instance, pin) for instance, pin in wiring.down(net)
                    if (instance != "PIN" and pin == "SI" and SCAN_FLOP.match(wiring.master(instance)))
                    or (instance == "PIN" and pin.startswith("scan_out"))]
            if len(ends) != 1 or ends[0][0] == "PIN" or ends[0][0] in chain_of:
                break
            instance = ends[0][0]
            chain_of[instance] = index
            net = wiring.pin_net(instance, output_pin(design.components[instance].master))

    # FLOPS
    for name, spare in spares.items():
        if spare.kind != "flop":
            continue
        problem = feed_of(spare, "D") if name in used else tie_of(spare, "D")
        if problem:
            breaks(name, problem)

        source, inversions = wiring.up(wiring.pin_net(name, "SE"))
        if source != ("PIN", "scan_en") or inversions % 2:
            breaks(name, f"SE from {source[1] if source else 'nothing'}{' inverted' if inversions % 2 else ''}, not scan_en")

        domain, gates, inversions, root = wiring.clock(name)
        if gates:
            breaks(name, f"CLK below clock gate {gates[0]}")
        if domain != spare.domain or root.startswith("port") or inversions % 2:
            breaks(name, f"CLK from {root}{' inverted' if inversions % 2 else ''}, not below the {spare.domain} mux")

        source, _ = wiring.up(wiring.pin_net(name, "SI"))
        if source is None:
            breaks(name, "SI has no driver")
        elif source[0] == "PIN":
            if not source[1].startswith("scan_in"):
                breaks(name, f"SI from port {source[1]}, not a scan input")
        elif not SCAN_FLOP.match(wiring.master(source[0])) or source[1] not in ("Q", "QN"):
            breaks(name, f"SI from {source[0]} {source[1]}, not a scan flop")
        elif domain_of.get(source[0]) != spare.domain:
            breaks(name, f"SI from {source[0]} of {domain_of.get(source[0])}")

        ends = wiring.down(wiring.pin_net(name, "QN"))
        chained = [(instance, pin) for instance, pin in ends
                   if (instance != "PIN" and pin == "SI" and SCAN_FLOP.match(wiring.master(instance)))
                   or (instance == "PIN" and pin.startswith("scan_out"))]
        others = [f"{instance} {pin}" for instance, pin in ends if (instance, pin) not in chained]
        if len(chained) != 1:
            breaks(name, f"QN reaches {len(chained)} scan inputs or outputs")
        elif chained[0][0] != "PIN" and domain_of.get(chained[0][0]) != spare.domain:
            breaks(name, f"QN to {chained[0][0]} of {domain_of.get(chained[0][0])}")
        if others and name not in used:
            breaks(name, f"QN drives {listed(others)} besides the chain")
        elif not others and name in used:
            breaks(name, "QN drives nothing besides the chain")

        if name not in chain_of:
            breaks(name, "on no chain from a scan input")
        elif chain_domains.get(chain_of[name]) != spare.domain:
            breaks(name, f"on chain {chain_of[name]}, listed as {chain_domains.get(chain_of[name])}")

    # NOTES
    loose = sorted(name for name, spare in spares.items() if spare.component.status != "FIXED")
    if loose:
        print(f"NOTE {len(loose)} spares are not fixed, such as {loose[0]}")
    rows = {}
    for spare in spares.values():
        if spare.component.y is not None:
            rows.setdefault(spare.cluster, set()).add(spare.component.y)
    spread = sorted(cluster for cluster, heights in rows.items() if len(heights) > 1)
    if spread:
        print(f"NOTE {len(spread)} clusters stand in more than one row, such as spare_{spread[0]} "
              f"in {len(rows[spread[0]])}")

    # VERDICT
    for name in sorted(broken):
        print(f"{name}: {'; '.join(broken[name])}")
    groups = {"spare gate": [], "spare flop": [], "tie": [], "cell named as a spare": []}
    for name in broken:
        kind = spares[name].kind if name in spares else None
        group = "spare gate" if kind in GATES else {"flop": "spare flop", "tie": "tie"}.get(kind, "cell named as a spare")
        groups[group].append(name)
    for group, names in groups.items():
        if len(names) == 1:
            failures.append(f"1 {group} breaks its rules ({names[0]})")
        elif names:
            failures.append(f"{len(names)} {group}s break their rules ({listed(names)})")
    if unknown:
        failures.append(f"the used list names {listed(unknown)}, no spare of the layout")
    if tied:
        failures.append(f"the used list names the tie cells {listed(tied)}, which are no spares")
    if misused:
        failures.append(f"the used list takes {listed(misused)} as a delay, which is no buffer or delay cell")
    if failures:
        print(f"FAIL spares: {'; '.join(failures)}")
        sys.exit(1)
    gates = sum(1 for spare in spares.values() if spare.kind in GATES)
    flops = sum(1 for spare in spares.values() if spare.kind == "flop")
    print(f"PASS spares: {len(clusters)} clusters, every cell within {REACH_LIMIT_UM:.0f} um of each gate kind and "
          f"every flop of a spare flop of its domain, {share:.2f}% of the standard-cell area, {gates} gates and "
          f"{flops} flops wired as set, {len(used)} of them used and wired by their fix")


if __name__ == "__main__":
    main()
