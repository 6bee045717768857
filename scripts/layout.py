import re
import sys

PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE ANTENNACELL")
PHYSICAL_NAMES = re.compile(r"^(FILLER|DECAP|TAPCELL)")
ROTATED = ("E", "W", "FE", "FW")


def fail(message):
    print(f"ERROR {message}")
    sys.exit(2)


class Master:
    def __init__(self, name, width, height, kind, pins):
        self.name = name
        self.width = width
        self.height = height
        self.kind = kind  # block, physical or cell
        self.pins = pins  # signal pin name to INPUT, OUTPUT or INOUT

    def area(self):
        return self.width * self.height


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read LEF {path}: {error.strerror}")
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, flags=re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            found = re.search(r"^\s*CLASS\s+([^;]*?)\s*;", body, flags=re.M)
            if not size or not found:
                fail(f"{path} gives no size or class for {name}")
            kind = "cell"
            if found.group(1).startswith(("BLOCK", "RING", "PAD", "COVER")):
                kind = "block"
            elif found.group(1).startswith(PHYSICAL_CLASSES) or PHYSICAL_NAMES.match(name):
                kind = "physical"
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, flags=re.S | re.M):
                use = re.search(r"\bUSE\s+(\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INOUT"
            masters[name] = Master(name, float(size.group(1)), float(size.group(2)), kind, pins)
    if not masters:
        fail("the LEFs define no cells")
    return masters


class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "status")

    def __init__(self, name, master, x, y, orient, status):
        self.name, self.master, self.x, self.y, self.orient, self.status = name, master, x, y, orient, status

    def size(self):
        if self.orient in ROTATED:
            return self.master.height, self.master.width
        return self.master.width, self.master.height

    def centre(self):
        width, height = self.size()
        return self.x + width / 2, self.y + height / 2


class Layout:
    """Components, ports and net connections of one DEF, in microns."""

    def __init__(self, path, masters):
        self.path = path
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read layout {path}: {error.strerror}")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M)
        if not units:
            fail(f"{path} gives no units")
        self.dbu = int(units.group(1))
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.net_of = {}
        self.read_components(self.section(text, "COMPONENTS"), masters)
        self.read_ports(self.section(text, "PINS"))
        nets = self.section(text, "NETS")
        self.routed = re.search(r"^\s*\+ ROUTED ", nets, flags=re.M) is not None
        self.read_nets(nets)

    def section(self, text, name):
        start = re.search(rf"^{name} \d+ ;", text, flags=re.M)
        end = re.search(rf"^END {name}\b", text, flags=re.M)
        if not start or not end or end.start() < start.end():
            fail(f"{self.path} has no {name} section")
        return text[start.end():end.start()]

    def read_components(self, section, masters):
        place = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
        for statement in section.split(";")[:-1]:
            fields = statement.split(None, 3)
            if not fields:
                continue
            if fields[0] != "-" or len(fields) < 3:
                fail(f"unparsed component in {self.path}: {statement.strip()[:80]}")
            name, master_name = fields[1], fields[2]
            if master_name not in masters:
                fail(f"no LEF cell {master_name} for {name}")
            found = place.search(statement)
            if found:
                status, x, y, orient = found.groups()
                self.components[name] = Component(name, masters[master_name], int(x) / self.dbu, int(y) / self.dbu,
                                                  orient, status)
            else:
                self.components[name] = Component(name, masters[master_name], None, None, "N", "UNPLACED")

    def read_ports(self, section):
        for statement in section.split(";"):
            found = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", statement, flags=re.S)
            if not found:
                continue
            direction = re.search(r"\+ DIRECTION (\w+)", found.group(3))
            self.ports[found.group(1)] = (found.group(2), direction.group(1) if direction else "INOUT")

    def read_nets(self, section):
        connections = None
        for line in section.split("\n"):
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "-":
                connections = []
                self.nets[tokens[1]] = connections
                tokens = tokens[2:]
            elif connections is None:
                continue
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token == "(" and index + 3 < len(tokens) and tokens[index + 3] == ")":
                    connections.append((tokens[index + 1], tokens[index + 2]))
                    index += 4
                elif token.startswith(("+", ";")):
                    connections = None
                    break
                else:
                    fail(f"unparsed net line in {self.path}: {line.strip()[:80]}")
        for net, connections in self.nets.items():
            for instance, pin in connections:
                if instance != "PIN" and instance not in self.components:
                    fail(f"net {net} in {self.path} names no component {instance}")
                self.net_of[(instance, pin)] = net
