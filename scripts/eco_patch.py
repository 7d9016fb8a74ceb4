#!/usr/bin/env python3
"""Functional patch of a routed netlist from a new synthesis.

Both netlists are simulated on the same random values of their registers,
macro outputs and input ports. An endpoint (register D, clock gate enable,
macro input, output port) whose value differs, or that only the new netlist
has, gets the new synthesis' fan-in cone, cut at every net whose values equal
a net of the routed netlist. The cut nets are taken from the routed netlist,
and only the gates in front of them are copied. The random values decide
only where the cone is cut: the equivalence check of the patched layout is
the proof.
"""
import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict

WIDTH = 16384
MASK = (1 << WIDTH) - 1


# LIBERTY

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_after(text, match.end() - 1)
            cells[name] = parse_cell(body)
    return cells


def block_after(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced Liberty group")


def parse_cell(body):
    cell = {"inputs": [], "outputs": {}, "sequential": False}
    if re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body) or "clock_gating_integrated_cell" in body:
        cell["sequential"] = True
    for match in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
        pin = match.group(1)
        pin_body = block_after(body, match.end() - 1)
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
        direction = direction.group(1) if direction else ""
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
        if direction == "input":
            cell["inputs"].append(pin)
        elif direction == "output":
            cell["outputs"][pin] = function.group(1) if function else None
    return cell


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*+^']|[01]", text)
    out = []
    previous_operand = False
    for token in tokens:
        operand_start = re.match(r"[A-Za-z_01(!]", token) is not None
        if previous_operand and operand_start:
            out.append("&")
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token == "'":
            raise ValueError("postfix complement in Liberty function: " + text)
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("M")
        elif token in "()":
            out.append(token)
        else:
            out.append("v[%r]" % token)
        previous_operand = token not in ("!", "*", "+", "^", "(")
    return eval("lambda v, M: (" + " ".join(out) + ") & M")


# VERILOG NETLIST

class Netlist:
    def __init__(self, path):
        self.insts = {}          # name -> (master, {pin: [nets]})
        self.inputs = []
        self.outputs = []
        text = open(path).read()
        body = text[text.index(";") + 1:]
        for statement in split_statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output"):
                for name in port_bits(statement):
                    (self.inputs if keyword == "input" else self.outputs).append(name)
            elif keyword in ("wire", "endmodule", "module"):
                continue
            elif keyword == "assign":
                raise ValueError("assign statements are not read: " + statement[:80])
            else:
                master, name, pins = parse_instance(statement)
                self.insts[name] = (master, pins)


def split_statements(body):
    statement = []
    index = 0
    length = len(body)
    while index < length:
        char = body[index]
        if char == "\\":
            end = index
            while end < length and not body[end].isspace():
                end += 1
            statement.append(body[index:end] + " ")
            index = end
            continue
        if char == "/" and body.startswith("/*", index):
            index = body.index("*/", index) + 2
            continue
        if char == "/" and body.startswith("//", index):
            index = body.index("\n", index)
            continue
        if char == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(char)
        index += 1
    rest = "".join(statement).strip()
    if rest:
        yield rest


def port_bits(statement):
    match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
    names = [name.strip() for name in match.group(5).split(",")]
    if match.group(2):
        high, low = int(match.group(3)), int(match.group(4))
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for name in names for bit in range(high, low + step, step)]
    return names


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def parse_instance(statement):
    match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
    if not match:
        raise ValueError("unread statement: " + statement[:120])
    master, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
    pins = {}
    for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
        expression = expression.strip()
        if expression.startswith("{"):
            parts = split_concatenation(expression[1:-1])
        elif expression == "":
            parts = []
        else:
            parts = [net_name(expression)]
        pins[pin] = parts
    return master, name, pins


def split_concatenation(text):
    parts = []
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end] + " ")
            index = end
            continue
        if char == ",":
            parts.append(net_name("".join(current)))
            current = []
        else:
            current.append(char)
        index += 1
    parts.append(net_name("".join(current)))
    return parts


# SIMULATION

def constant(net):
    if re.fullmatch(r"1'b0|1'h0", net):
        return 0
    if re.fullmatch(r"1'b1|1'h1", net):
        return MASK
    return None


def leaf_value(key, seed):
    return random.Random("%s|%s" % (seed, key)).getrandbits(WIDTH)


class Simulation:
    def __init__(self, netlist, cells, seed):
        self.netlist = netlist
        self.cells = cells
        self.value = {}
        self.driver = {}         # net -> (inst, pin)
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.insts.items():
            cell = cells.get(master)
            for pin, nets in pins.items():
                for bit, net in enumerate(reversed(nets)):
                    if cell is not None and pin in cell["outputs"] or cell is None and pin_is_macro_output(pin):
                        self.driver[net] = (name, pin, bit)
                    else:
                        self.loads[net].append((name, pin, bit))
        for net in netlist.inputs:
            self.value[net] = leaf_value("port:" + net, seed)
        # Registers, clock gates and macros start the cones; a register's
        # value is keyed by its name, and its QN output is the complement.
        for name, (master, pins) in netlist.insts.items():
            cell = cells.get(master)
            if cell is None or cell["sequential"]:
                for pin, nets in pins.items():
                    for bit, net in enumerate(reversed(nets)):
                        if self.driver.get(net, (None,))[0] != name:
                            continue
                        if cell is None:
                            self.value[net] = leaf_value("macro:%s/%s[%d]" % (name, pin, bit), seed)
                        else:
                            stored = leaf_value("reg:" + name, seed)
                            self.value[net] = (~stored & MASK) if pin == "QN" else stored if pin in ("Q",) \
                                else leaf_value("seq:%s/%s" % (name, pin), seed)
        self.functions = {}
        for master, cell in cells.items():
            if not cell["sequential"]:
                self.functions[master] = {pin: compile_function(text) for pin, text in cell["outputs"].items() if text}
        self.undriven = set()

    def get(self, net):
        if net in self.value:
            return self.value[net]
        fixed = constant(net)
        if fixed is not None:
            return fixed
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            fixed = constant(current)
            if fixed is not None:
                self.value[current] = fixed
                stack.pop()
                continue
            if current not in self.driver:
                self.undriven.add(current)
                self.value[current] = leaf_value("free:" + current, "undriven")
                stack.pop()
                continue
            inst, pin, bit = self.driver[current]
            master, pins = self.netlist.insts[inst]
            missing = [inputs[0] for input_pin, inputs in pins.items()
                       if input_pin in self.cells[master]["inputs"] and inputs and inputs[0] not in self.value
                       and constant(inputs[0]) is None]
            if missing:
                stack.extend(missing)
                continue
            values = {}
            for input_pin in self.cells[master]["inputs"]:
                nets = pins.get(input_pin, [])
                values[input_pin] = self.get_ready(nets[0]) if nets else 0
            for output_pin, function in self.functions[master].items():
                for output_net in pins.get(output_pin, []):
                    self.value[output_net] = function(values, MASK)
            if current not in self.value:
                raise ValueError("no function drives %s (%s %s)" % (current, master, inst))
            stack.pop()
        return self.value[net]

    def support(self, net):
        """The registers, macro outputs and input ports that a net reads."""
        if not hasattr(self, "supports"):
            self.supports = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            if constant(current) is not None:
                self.supports[current] = frozenset()
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.supports[current] = frozenset(["port:" + current])
                stack.pop()
                continue
            inst, pin, bit = driver
            master, pins = self.netlist.insts[inst]
            cell = self.cells.get(master)
            if cell is None:
                self.supports[current] = frozenset(["macro:%s/%s[%d]" % (inst, pin, bit)])
                stack.pop()
                continue
            if cell["sequential"]:
                self.supports[current] = frozenset(["reg:" + inst])
                stack.pop()
                continue
            inputs = [nets[0] for input_pin, nets in pins.items() if input_pin in cell["inputs"] and nets]
            pending = [item for item in inputs if item not in self.supports]
            if pending:
                stack.extend(pending)
                continue
            self.supports[current] = frozenset().union(*(self.supports[item] for item in inputs))
            stack.pop()
        return self.supports[net]

    def get_ready(self, net):
        fixed = constant(net)
        return fixed if fixed is not None else self.value[net]


def pin_is_macro_output(pin):
    return pin.startswith("rd_out") or pin.endswith("_out")


# PATCH

def endpoints(netlist, cells):
    """(inst, pin, bit) of every register or clock gate data pin, macro input and output port."""
    found = []
    for name, (master, pins) in netlist.insts.items():
        cell = cells.get(master)
        if cell is None:
            for pin, nets in pins.items():
                if not pin_is_macro_output(pin):
                    for bit in range(len(nets)):
                        found.append((name, pin, bit))
        elif cell["sequential"]:
            for pin in cell["inputs"]:
                if pin in ("CLK", "SE", "SI") and not master.startswith("ICG"):
                    continue
                if pin == "CLK":
                    continue
                if pin in pins:
                    found.append((name, pin, 0))
    return found


def pin_net(netlist, key):
    name, pin, bit = key
    nets = netlist.insts[name][1].get(pin, [])
    return list(reversed(nets))[bit] if nets else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True, help="patch file for the layout script")
    parser.add_argument("--inserted-port", action="append", default=[],
                        help="pattern of output ports that the layout adds or rewires (scan), not compared")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    routed = Netlist(args.routed)
    new = Netlist(args.new)
    for netlist, label in ((routed, "routed"), (new, "new")):
        unknown = sorted({master for master, _ in netlist.insts.values()
                          if master not in cells and not master.startswith("fakeram")})
        if unknown:
            sys.exit("%s netlist: cells without a Liberty view: %s" % (label, " ".join(unknown)))
    old_sim = Simulation(routed, cells, args.seed)
    new_sim = Simulation(new, cells, args.seed)

    # Output ports are endpoints by name
    changed = []
    added_sequential = [name for name, (master, _) in new.insts.items()
                        if name not in routed.insts and (master not in cells or cells[master]["sequential"])]
    for key in endpoints(new, cells):
        new_net = pin_net(new, key)
        if new_net is None:
            continue
        if key[0] not in routed.insts:
            changed.append(key)
            continue
        old_net = pin_net(routed, key)
        if old_net is None or new_sim.get(new_net) != old_sim.get(old_net):
            changed.append(key)
    inserted = [re.compile(fnmatch.translate(pattern)) for pattern in args.inserted_port]
    changed_ports = [port for port in new.outputs if new_sim.get(port) != old_sim.get(port)
                     and not any(pattern.match(port) for pattern in inserted)]

    # Nets of the routed netlist by value, data nets only
    clock_nets = set()
    for name, (master, pins) in routed.insts.items():
        if master.startswith("ICG") or re.match(r"BUFx\d+f_", master) and any(
                net.startswith("clknet") for nets in pins.values() for net in nets):
            for nets in pins.values():
                clock_nets.update(net for net in nets if net.startswith("clknet"))
    # Every routed net of a value is a candidate; fewer loads rank first
    by_value = defaultdict(list)
    for net in old_sim.driver:
        if net in clock_nets or net.startswith("clknet"):
            continue
        by_value[old_sim.get(net)].append((len(old_sim.loads[net]), net))
    for net in routed.inputs:
        by_value[old_sim.get(net)].append((0, net))
    for candidates in by_value.values():
        candidates.sort()

    # A cut needs the same values and the same registers, macro outputs and
    # ports read, so that a net which differs from the new one only on a
    # term of further inputs (a reset ORed with a rare decode) is not taken.
    def cut_for(net, value):
        wanted = new_sim.support(net)
        for _, candidate in by_value.get(value, ()):
            if old_sim.support(candidate) == wanted:
                return candidate
        return None

    # A net that reads a new register can equal no net of the routed netlist,
    # however often the random values agree (a carry of twelve bits is 1 once
    # in 4,096 draws), so it is never cut.
    reads_new = {}

    def depends_on_new(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reads_new:
                stack.pop()
                continue
            driver = new_sim.driver.get(current)
            if driver is None or constant(current) is not None:
                reads_new[current] = False
                stack.pop()
                continue
            inst = driver[0]
            master, pins = new.insts[inst]
            if inst in added_sequential:
                reads_new[current] = True
                stack.pop()
                continue
            if master not in cells or cells[master]["sequential"]:
                reads_new[current] = False
                stack.pop()
                continue
            inputs = [nets[0] for pin, nets in pins.items() if pin in cells[master]["inputs"] and nets]
            pending = [item for item in inputs if item not in reads_new]
            if pending:
                stack.extend(pending)
                continue
            reads_new[current] = any(reads_new[item] for item in inputs)
            stack.pop()
        return reads_new[net]

    # A net that is constant or nearly so over the draws is not cut either,
    # since it can agree with another rare net by chance; a constant is
    # copied with its tie cell.
    def rare(value):
        ones = bin(value).count("1")
        return min(ones, WIDTH - ones) < WIDTH // 256

    # Copy the cones back to the cut nets
    mapped = {}              # new net -> routed net or new patch net
    copied = []              # new instance names in copy order
    new_nets = []

    def map_net(net):
        fixed = constant(net)
        if fixed is not None:
            return net
        if net in mapped:
            return mapped[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in mapped:
                stack.pop()
                continue
            value = new_sim.get(current)
            driver = new_sim.driver.get(current)
            if driver and driver[0] in added_sequential:
                mapped[current] = args.prefix + "net_%d" % len(new_nets)
                new_nets.append(mapped[current])
                stack.pop()
                continue
            cut = None
            if value in by_value and not rare(value) and not depends_on_new(current):
                cut = cut_for(current, value)
            if cut is not None:
                mapped[current] = cut
                stack.pop()
                continue
            if driver is None:
                sys.exit("net %s of the new netlist has no driver and no equal in the routed one" % current)
            inst = driver[0]
            master, pins = new.insts[inst]
            if cells[master]["sequential"]:
                sys.exit("register %s of the new netlist has no equal in the routed one" % inst)
            pending = [nets[0] for pin, nets in pins.items()
                       if pin in cells[master]["inputs"] and nets and constant(nets[0]) is None
                       and nets[0] not in mapped]
            if pending:
                stack.extend(pending)
                continue
            copied.append(inst)
            for pin in cells[master]["outputs"]:
                for output_net in pins.get(pin, []):
                    mapped[output_net] = args.prefix + "net_%d" % len(new_nets)
                    new_nets.append(mapped[output_net])
            stack.pop()
        return mapped[net]

    reconnect = []
    for key in changed:
        net = map_net(pin_net(new, key))
        if key[0] not in added_sequential:
            reconnect.append((key, net))
    for port in changed_ports:
        reconnect.append(((port, None, 0), map_net(port)))
    for name in added_sequential:
        master, pins = new.insts[name]
        for pin, nets in pins.items():
            if pin in cells[master]["inputs"] and pin != "CLK":
                for net in nets:
                    map_net(net)

    # WRITE
    names = {}
    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco_patch.py from %s and %s; do not edit\n" % (args.routed, args.new))
        for index, inst in enumerate(copied):
            names[inst] = args.prefix + "cell_%d" % index
        for name in added_sequential:
            names[name] = name
        for inst in copied + added_sequential:
            out.write("cell {%s} %s\n" % (names[inst], new.insts[inst][0]))
        for inst in copied + added_sequential:
            master, pins = new.insts[inst]
            cell = cells.get(master)
            for pin, nets in sorted(pins.items()):
                if not nets:
                    continue
                net = nets[0]
                if pin == "CLK" or (master.startswith("ICG") and pin == "CLK"):
                    driver = new_sim.driver.get(net)
                    source = driver[0] if driver else net
                    out.write("clock {%s} %s {%s}\n" % (names[inst], pin, source))
                    continue
                if cell and pin in cell["outputs"]:
                    if master.startswith("ICG") and pin == "GCLK":
                        out.write("gated {%s} %s\n" % (names[inst], pin))
                        continue
                    target = mapped.get(net)
                    if target is None:
                        # A new register output that no cone reads
                        target = args.prefix + "net_%d" % len(new_nets)
                        new_nets.append(target)
                    out.write("drive {%s} %s {%s}\n" % (names[inst], pin, target))
                else:
                    out.write("load {%s} %s {%s}\n" % (names[inst], pin, map_net(net)))
        for (inst, pin, bit), net in reconnect:
            if pin is None:
                out.write("port {%s} {%s}\n" % (inst, net))
            else:
                out.write("endpoint {%s} %s {%s}\n" % (inst, pin, net))
        out.write("# copied cells %d, new registers and clock gates %d, changed endpoints %d, changed ports %d\n"
                  % (len(copied), len(added_sequential), len(changed), len(changed_ports)))
    print("changed endpoints: %d" % len(changed))
    for key in changed:
        print("  %s/%s" % (key[0], key[1]))
    print("changed output ports: %d" % len(changed_ports))
    print("new registers and clock gates: %d" % len(added_sequential))
    print("copied gates: %d" % len(copied))
    print("new logic cells: %d" % (len(copied) + len(added_sequential)))
    if old_sim.undriven or new_sim.undriven:
        print("undriven nets: routed %d, new %d" % (len(old_sim.undriven), len(new_sim.undriven)))


if __name__ == "__main__":
    main()
