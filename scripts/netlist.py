import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\[\d+:\d+\]|\d+'[bhd][0-9a-fA-FxzXZ_]+|[().,;=\[\]:{}]|\S")


def fail(message):
    print(f"ERROR {message}")
    sys.exit(2)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read(path):
    """Instances, port directions and net aliases of a flat gate-level netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read netlist {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, expected one flat module")

    instances = {}
    ports = {}
    aliases = []
    for statement in modules[0].split(";")[1:]:
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head in ("input", "output", "inout"):
            names = [unescape(token) for token in tokens[1:] if token not in (",",) and not token.startswith("[")]
            width = next((token for token in tokens[1:] if token.startswith("[")), None)
            for name in names:
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = head
                else:
                    ports[name] = head
            continue
        if head == "wire":
            continue
        if head == "assign":
            if len(tokens) != 4 or tokens[2] != "=":
                fail(f"unparsed assignment: {' '.join(tokens)}")
            aliases.append((unescape(tokens[1]), unescape(tokens[3])))
            continue
        if len(tokens) < 3 or tokens[2] != "(":
            fail(f"unparsed statement: {' '.join(tokens[:8])}")
        master, name = head, unescape(tokens[1])
        pins = {}
        body = " ".join(tokens[3:])
        for pin, net in re.findall(r"\. (\w+) \( ([^()]*?) \)", body):
            net = net.strip()
            if net:
                pins[pin] = unescape(net.split()[0])
        instances[name] = (master, pins)
    if not instances:
        fail(f"{path} has no cell instances")
    return instances, ports, aliases


class Nets:
    """Union of net names joined by assignments."""

    def __init__(self, aliases):
        self.parent = {}
        for left, right in aliases:
            self.parent[self.find(left)] = self.find(right)

    def find(self, name):
        root = name
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(name, name) != root:
            self.parent[name], name = root, self.parent[name]
        return root
