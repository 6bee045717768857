import argparse
import collections
import glob
import gzip
import random
import re
import sys

import netlist

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
GATE = re.compile(r"ICGx\d+_ASAP7_75t_[RLS]+$")
REGISTER = re.compile(r"(DFF|SDF)\w*_ASAP7_75t_[RLS]+$")
MACROS = ("dual_clock_ram_128x64", "fakeram_256x64")

# RESETS
# Each domain's reset is the output of its synchronizer's second stage. In releases up to 3.0 the
# joint resets of the queues also need the other side's pin low, as seen through its own
# synchronizer, and a one-side reset is the domain's reset with the other side running. From
# release 3.1 the core side's joint reset is its handshake's decision, and the fabric side holds
# its logic while busy and clears only after its reset. The decision can outlast the core reset,
# but the core side then runs, so that state is not judged as a reset.
SECOND_STAGE = "{}.second_stage$_DFF_P_"
SYNCHRONIZED = {
    "core": SECOND_STAGE.format("u_core_reset.u_sync"),
    "fab": SECOND_STAGE.format("u_fab_reset.u_sync"),
    "tod": SECOND_STAGE.format("u_tod_reset.u_sync"),
    "apb": SECOND_STAGE.format("u_apb_reset.u_sync"),
}
SCHEMES = {
    "pins": (
        dict(SYNCHRONIZED, fab_n_in_core=SECOND_STAGE.format("u_fab_n_in_core"),
             core_n_in_fab=SECOND_STAGE.format("u_core_n_in_fab")),
        {
            "core one-side": {"core": 1, "fab_n_in_core": 1},
            "core joint": {"core": 1, "fab_n_in_core": 0},
            "fab one-side": {"fab": 1, "core_n_in_fab": 1},
            "fab joint": {"fab": 1, "core_n_in_fab": 0},
            "tod": {"tod": 1},
            "apb": {"apb": 1},
        },
    ),
    "handshake": (
        dict(SYNCHRONIZED, decision="join_decision$_DFF_P_", busy="join_busy$_DFF_P_",
             clearing="join_clearing$_DFF_P_"),
        {
            "core one-side": {"core": 1, "decision": 0},
            "core joint": {"core": 1, "decision": 1},
            "fab one-side": {"fab": 1, "busy": 1, "clearing": 0},
            "fab held": {"fab": 0, "busy": 1, "clearing": 0},
            "fab joint": {"fab": 0, "busy": 1, "clearing": 1},
            "tod": {"tod": 1},
            "apb": {"apb": 1},
        },
    ),
}
RESET, CONDITIONS = SCHEMES["pins"]


def fail(message):
    print(f"ERROR {message}")
    sys.exit(2)


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                if re.search(r"direction\s*:\s*\"?output", pin.group(2)):
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                    outputs[pin.group(1)] = function.group(1) if function else None
            functions.setdefault(cell.group(1), outputs)
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s()~&|^]+", expression):
        fail(f"unread cell function {text!r}")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile(expression, text, "eval")
    return names, code


class Evaluator:
    def __init__(self, path, functions):
        instances, ports, aliases = netlist.read(path)
        if aliases:
            fail(f"{path} holds assignments, which this check does not follow")
        self.instances = instances
        self.driver = {}
        compiled = {}
        for name, (master, pins) in instances.items():
            if REGISTER.match(master) or GATE.match(master):
                continue
            if master not in functions:
                if master not in MACROS:
                    fail(f"{master} of {name} is in no Liberty file")
                continue
            for pin, function in functions[master].items():
                net = pins.get(pin)
                if net is None:
                    continue
                if function is None:
                    fail(f"{master}/{pin} has no function")
                if function not in compiled:
                    compiled[function] = compile_function(function)
                self.driver[net] = (compiled[function], pins)
        self.registers = {name: pins for name, (master, pins) in instances.items() if REGISTER.match(master)}
        self.gates = {name: pins for name, (master, pins) in instances.items() if GATE.match(master)}

    def run(self, forced, seed):
        self.values = dict(forced)
        self.seed = seed

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                if current in ("1'b0", "1'h0"):
                    self.values[current] = 0
                elif current in ("1'b1", "1'h1"):
                    self.values[current] = MASK
                else:
                    self.values[current] = random.Random(f"{self.seed}:{current}").getrandbits(PATTERNS)
                stack.pop()
                continue
            (names, code), pins = self.driver[current]
            missing = [pins[name] for name in names if pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {name: self.values[pins[name]] for name in names}
            self.values[current] = eval(code, {}, scope) & MASK
            stack.pop()
        return self.values[net]


def level(value, inverted_state=None):
    if inverted_state is not None and value == inverted_state ^ MASK:
        return "q"
    return {0: "0", MASK: "1"}.get(value, "x")


def forced_nets(evaluator, condition):
    forced = {}
    for signal, level in CONDITIONS[condition].items():
        flop = RESET[signal]
        if flop not in evaluator.registers:
            fail(f"no reset flop {flop}")
        asserted_by_low = signal in SYNCHRONIZED
        stage = 0 if (asserted_by_low and level) or (not asserted_by_low and not level) else 1
        forced[evaluator.registers[flop]["QN"]] = MASK if stage == 0 else 0
    return forced


def levels(evaluator, names, nets, seed, states=None):
    result = collections.defaultdict(dict)
    for condition in CONDITIONS:
        evaluator.run(forced_nets(evaluator, condition), seed)
        for index, (name, net) in enumerate(zip(names, nets)):
            state = evaluator.value(states[index]) if states else None
            result[name][condition] = level(evaluator.value(net), state)
    return result


def base_name(register):
    return re.sub(r"\$_\w+$", "", register)


# A gate may stay shut in a cycle where each of its registers already holds its next value.
def holding(evaluator, gates, members, seed):
    result = collections.defaultdict(dict)
    for condition in CONDITIONS:
        evaluator.run(forced_nets(evaluator, condition), seed)
        for gate, registers in members.items():
            enable = evaluator.value(gates[gate]["ENA"])
            for register in registers:
                pins = evaluator.registers[register]
                state = evaluator.value(pins["QN"]) ^ MASK
                same = (evaluator.value(pins["D"]) ^ state) ^ MASK
                result[register][condition] = (enable | same) & MASK == MASK
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gated", help="netlist with inferred clock gates")
    parser.add_argument("reference", help="netlist of the same RTL without inferred gates")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--seed", default="ribwort")
    parser.add_argument("--joint", choices=sorted(SCHEMES), default="pins",
                        help="how the joint reset of the queues is formed")
    options = parser.parse_args()
    global RESET, CONDITIONS
    RESET, CONDITIONS = SCHEMES[options.joint]

    paths = [path for pattern in options.liberty for path in sorted(glob.glob(pattern))]
    if not paths:
        fail("no Liberty files")
    functions = read_functions(paths)
    gated = Evaluator(options.gated, functions)
    reference = Evaluator(options.reference, functions)

    # GATES AND REGISTERS
    clock_of = collections.defaultdict(list)
    for name, pins in gated.registers.items():
        clock_of[pins.get("CLK")].append(name)
    inferred = {name: pins for name, pins in gated.gates.items() if not name.endswith(".u_icg")}
    if not inferred:
        fail("no inferred gates")
    members = {name: sorted(clock_of[pins["GCLK"]]) for name, pins in inferred.items()}
    behind = [register for names in members.values() for register in names]
    # The synthesis names a register after its cell kind as well, which an enable can change.
    by_base = {base_name(name): name for name in reference.registers}
    missing = [register for register in behind if base_name(register) not in by_base]
    if missing:
        fail(f"{len(missing)} gated registers are not in the reference netlist, such as {missing[0]}")
    twin = {register: by_base[base_name(register)] for register in behind}

    enables = levels(gated, list(inferred), [pins["ENA"] for pins in inferred.values()], options.seed)
    gated_data = levels(gated, behind, [gated.registers[name]["D"] for name in behind], options.seed)
    reference_data = levels(reference, behind, [reference.registers[twin[name]]["D"] for name in behind], options.seed,
                            [reference.registers[twin[name]]["QN"] for name in behind])
    unchanged = holding(gated, inferred, members, options.seed)
    kinds = {"0": "reset", "1": "reset", "q": "kept", "x": "loads"}
    kind = {register: {condition: kinds[value] for condition, value in reference_data[register].items()}
            for register in behind}

    # RULES
    # A gate holds registers of one reset behaviour. Where a reset opens the gate, no register
    # behind it keeps its value through that reset, and one that the reset sets gets the
    # reference's value. Where the gate is shut or left to its enable, none of them is set.
    faults = []
    opened = collections.Counter()
    shut = collections.Counter()
    for gate, registers in sorted(members.items()):
        # Registers that a reset keeps share no gate with registers that it sets or loads. Bits
        # that load in every cycle may differ in what the reset leaves on their inputs.
        for condition in CONDITIONS:
            behaviours = {kind[register][condition] for register in registers}
            if "kept" in behaviours and len(behaviours) > 1:
                faults.append(f"MIXED {gate}: registers of unlike reset behaviour in the {condition} reset "
                              f"among {', '.join(registers[:4])}")
        for condition in CONDITIONS:
            enable = enables[gate][condition]
            opened[condition] += enable == "1"
            shut[condition] += enable == "0"
            for register in registers:
                behaviour = kind[register][condition]
                if enable == "1" and behaviour == "kept":
                    faults.append(f"KEPT {gate} opens in the {condition} reset, which {register} survives")
                elif enable == "1" and behaviour == "reset" and \
                        gated_data[register][condition] != reference_data[register][condition]:
                    faults.append(f"VALUE {register} takes another value in the {condition} reset")
                elif enable != "1" and behaviour == "reset" and not unchanged[register][condition]:
                    faults.append(f"MISSED {gate} need not open in the {condition} reset, which {register} takes")

    print(f"inferred gates {len(inferred)}, register bits behind them {len(behind)}, random patterns {PATTERNS}")
    print(f"{'reset':<14}{'gates opened':>13}{'gates shut':>12}{'bits set':>10}{'bits kept':>11}")
    for condition in CONDITIONS:
        counts = collections.Counter(kind[register][condition] for register in behind)
        print(f"{condition:<14}{opened[condition]:>13}{shut[condition]:>12}{counts['reset']:>10}{counts['kept']:>11}")
    for fault in faults:
        print(fault)
    print(f"{'FAIL' if faults else 'PASS'} {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
