#!/usr/bin/env python3
"""Count the hold buffers of a build by the stage that inserted them and by class.

The layout stages write each repair step between labelled lines:

    REPAIR BEGIN stage=S mode=M kind=K
    REPAIR END stage=S mode=M kind=K hold_buffers=N functional=F scan_shift=X removed=R
    REPAIR SKIPPED stage=S mode=M kind=hold worst_hold_slack=V

where N is the number of hold buffers (cells named holdN) that the step
added, counted in the database, F and X split them by where each ends (on a
scan input or scan enable: scan shift; elsewhere: functional). This count
reads those lines alone, and fails:

- on a missing log;
- on a count line of the repair (RSZ-0032, RSZ-0033) outside a labelled
  step, or a step that begins and does not end;
- where a step's database count differs from the repair's own count lines
  inside it (a repair that the tool takes back as a whole, RSZ-9930, voids
  the count lines before it);
- where the tree or route log has no labelled hold repair, or the trim or
  ECO log has neither a labelled or skipped hold repair nor the note that
  the stage kept the database as it was.

With a layout (DEF), the hold buffers left in it are counted too. A
functional ECO on a finished layout adds its own log with --eco LABEL=LOG,
whose steps carry stage=LABEL and must include a labelled hold repair.

The hold buffers of the layout are then split by the endpoint that each
chain ends on, since the repairs run with the scan enable free and a buffer
has no mode. A chain is followed through other cells named holdN to the
first loads that are none, and each load is classed: scan input and scan
enable by the hop class of their flop in the scan hops table at FF, input
port register, other register, SRAM pin (address, write data, enables), or
else by cell type and pin. A D pin belongs to an input port register where
its combinational fan-in reaches an input port that starts a hold path in
the functional constraints beside the layout, through the port's input
buffer and any logic but no register, clock gate or SRAM. A buffer whose
loads differ in class counts once, as "mixed" with the classes named, or
under "several hop classes" where only the hop differs. Where a chain ends
on logic, the endpoints behind that logic are listed too.

The split fails on a missing or unreadable file, a chain that ends on no
load, a scan flop without a hop class, or a scan hops table whose hold
buffers per hop differ from the layout's, which marks a table left from
another layout.
"""
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

STAGES = (("tree", "4_cts.log"), ("route", "5_route.log"), ("trim", "5_trim.log"), ("ECO", "6_eco.log"))
LABEL_STAGE = {"tree": "tree", "route": "route", "trim": "trim", "ECO": "eco"}
BEGIN = re.compile(r"^REPAIR BEGIN stage=(\S+) mode=(\S+) kind=(\S+)$")
END = re.compile(
    r"^REPAIR END stage=(\S+) mode=(\S+) kind=(\S+) hold_buffers=(\d+) functional=(\d+) scan_shift=(\d+) removed=(\d+)$")
SKIPPED = re.compile(r"^REPAIR SKIPPED stage=(\S+) mode=(\S+) kind=hold ")
INSERTED = re.compile(r"RSZ-0032\] Inserted (\d+) hold buffers")
# A repair that the layout tool takes back as a whole undoes the count lines before it
TAKEN_BACK = re.compile(r"RSZ-9930\] The repair is taken back")
NONE_NEEDED = re.compile(r"RSZ-0033\]")
KEPT_AS_IS = "nothing to do, the database is kept as it is"


def fail(message):
    sys.exit(f"FAIL {message}")


def read_steps(path, stage):
    """The labelled steps of one stage log: (mode, kind, added, functional, shift)."""
    if not path.exists():
        fail(f"missing log {path}")
    steps = []
    skipped = False
    kept = False
    open_step = None
    counted = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.rstrip()
        where = f"{path}:{number}"
        begin = BEGIN.match(line)
        end = END.match(line)
        if begin:
            if open_step:
                fail(f"{where}: a repair step begins inside another")
            if begin.group(1) != stage:
                fail(f"{where}: step labelled stage={begin.group(1)} in the {stage} log")
            open_step = begin.groups()
            counted = 0
        elif end:
            if not open_step or end.groups()[:3] != open_step:
                fail(f"{where}: a repair step ends that did not begin with the same label")
            added, functional, shift = (int(end.group(i)) for i in (4, 5, 6))
            if functional + shift != added:
                fail(f"{where}: functional and scan shift do not add up to the step's hold buffers")
            if counted != added:
                fail(f"{where}: the repair's count lines give {counted} hold buffers, the database {added}")
            steps.append((end.group(2), end.group(3), added, functional, shift, int(end.group(7))))
            open_step = None
        elif TAKEN_BACK.search(line):
            if not open_step:
                fail(f"{where}: unlabelled repair taken back: {line.strip()}")
            counted = 0
        elif SKIPPED.match(line):
            skipped = True
        elif INSERTED.search(line) or NONE_NEEDED.search(line):
            if not open_step:
                fail(f"{where}: unlabelled repair count line: {line.strip()}")
            match = INSERTED.search(line)
            counted += int(match.group(1)) if match else 0
        elif KEPT_AS_IS in line:
            kept = True
    if open_step:
        fail(f"{path}: the repair step {' '.join(open_step)} does not end")
    return steps, skipped, kept


# LAYOUT CONNECTIVITY
HOLD_NAME = re.compile(r"hold\d+")
CELL_LEFS = ("asap7sc7p5t_28_R_1x_220121a", "asap7sc7p5t_28_L_1x_220121a", "asap7sc7p5t_28_SL_1x_220121a",
             "fakeram7_2048x39", "fakeram_256x128")
SCAN_FLOP = re.compile(r"SDFH")
REGISTER = re.compile(r"(SDF|DFF|DHL|DLL|ASYNC_DFF)")
# Outputs that end a combinational fan-in
SEQUENTIAL = re.compile(r"(SDF|DFF|DHL|DLL|ASYNC_DFF|ICG|fakeram|TIE)")
HOP_BUFFER = re.compile(r"(BUF|HB|INV)")
HOP_CLASSES = ("same leaf", "same gate, other leaf", "across gates", "from scan-in port")
SRAM_GROUPS = (("addr_in", "address"), ("wd_in", "write data"), ("we_in", "enables"), ("ce_in", "enables"))


def read_pin_directions(paths):
    """Direction of every pin of every MACRO: {macro: {pin: INPUT|OUTPUT|INOUT}}."""
    macros = {}
    for path in paths:
        if not path.exists():
            fail(f"missing LEF {path}")
        macro = None
        pin = None
        for number, line in enumerate(path.read_text().splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                macros[macro] = {}
            elif macro and words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                if len(words) < 2 or words[1] not in ("INPUT", "OUTPUT", "INOUT"):
                    fail(f"{path}:{number}: unreadable direction of {macro} {pin}")
                macros[macro][pin] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    if not macros:
        fail(f"no MACRO in {' '.join(str(path) for path in paths)}")
    return macros


def def_statements(handle, path, section):
    """The statements of one DEF section as word lists, up to its END line. A net's
    statement stops at its first '+', so that its routing is not read."""
    words = []
    skipping = False
    for line in handle:
        if skipping:
            if line.rstrip().endswith(";"):
                skipping = False
            continue
        if not words and line.split()[:2] == ["END", section]:
            return
        for word in line.split():
            if word == ";":
                yield words
                words = []
            elif section == "NETS" and word == "+":
                yield words
                words = []
                skipping = not line.rstrip().endswith(";")
                break
            else:
                words.append(word)
    fail(f"{path}: no END {section}")


def read_connectivity(path):
    """Cells, ports and nets of a DEF: {cell: master}, {port: (net, direction)} and
    {net: [(cell or None for a port, pin or port)]}."""
    if not path.exists():
        fail(f"missing layout {path}")
    cells = {}
    ports = {}
    nets = {}
    sections = set()
    with path.open() as handle:
        for line in handle:
            words = line.split()
            if len(words) != 3 or words[0] not in ("COMPONENTS", "PINS", "NETS") or words[2] != ";":
                continue
            section = words[0]
            sections.add(section)
            declared = int(words[1])
            count = 0
            for statement in def_statements(handle, path, section):
                count += 1
                if len(statement) < 2 or statement[0] != "-":
                    fail(f"{path}: unreadable {section} statement '{' '.join(statement[:6])}'")
                name = statement[1]
                if section == "COMPONENTS":
                    if len(statement) < 3:
                        fail(f"{path}: component {name} without a cell type")
                    cells[name] = statement[2]
                elif section == "PINS":
                    fields = {word: statement[index + 1] for index, word in enumerate(statement[:-1])
                              if statement[index - 1] == "+" and word in ("NET", "DIRECTION")}
                    if len(fields) != 2:
                        fail(f"{path}: port {name} without a net or direction")
                    ports[name] = (fields["NET"], fields["DIRECTION"])
                else:
                    connection = statement[2:]
                    if len(connection) % 4:
                        fail(f"{path}: unreadable connections of net {name}")
                    pins = []
                    for index in range(0, len(connection), 4):
                        opening, cell, pin, closing = connection[index:index + 4]
                        if opening != "(" or closing != ")":
                            fail(f"{path}: unreadable connections of net {name}")
                        pins.append((None, pin) if cell == "PIN" else (cell, pin))
                    nets[name] = pins
            if count != declared:
                fail(f"{path}: {section} declares {declared} statements, {count} read")
    missing = {"COMPONENTS", "PINS", "NETS"} - sections
    if missing:
        fail(f"{path}: no {' or '.join(sorted(missing))} section")
    return cells, ports, nets


CLOCK_PORTS = re.compile(r"^\s*create_clock\s.*\[get_ports\s+(\{[^}]*\}|\S+)\]\s*$")
CONSTANT_PORTS = re.compile(r"^\s*set_case_analysis\s+\S+\s+\[get_ports\s+(\{[^}]*\}|\S+)\]\s*$")
NO_HOLD_PORTS = re.compile(r"^\s*set_false_path\s+-hold\s+-from\s+\[get_ports\s+(\{[^}]*\}|\S+)\]\s*$")


def untimed_ports(sdc_path, ports):
    """Input ports that start no hold path on data in the functional constraints: the
    clock ports, those held constant and those false-pathed for hold."""
    if not sdc_path.exists():
        fail(f"missing constraints {sdc_path}")
    found = set()
    for line in sdc_path.read_text().splitlines():
        match = CLOCK_PORTS.match(line) or CONSTANT_PORTS.match(line) or NO_HOLD_PORTS.match(line)
        if not match:
            continue
        for name in match.group(1).strip("{}").split():
            pattern = re.compile(re.escape(name).replace(r"\*", ".*").replace(r"\?", "."))
            matched = {port for port in ports if pattern.fullmatch(port)}
            if not matched:
                fail(f"{sdc_path}: port {name} matches no port of the layout")
            found |= matched
    # The hold repairs free the scan enable, so its paths count
    return found - {"dft_scan_en"}


class Layout:
    """Drivers and loads of every net, from the DEF and the cells' pin directions."""

    def __init__(self, def_path, lef_paths, sdc_path):
        self.cells, self.ports, nets = read_connectivity(def_path)
        self.untimed = untimed_ports(sdc_path, self.ports)
        directions = read_pin_directions(lef_paths)
        port_direction = {port: direction for port, (_, direction) in self.ports.items()}
        self.driver = {}
        self.loads = {}
        self.net_of = {}
        for net, pins in nets.items():
            drivers = []
            loads = []
            for cell, pin in pins:
                if cell is None:
                    if pin not in port_direction:
                        fail(f"{def_path}: net {net} names port {pin}, which PINS does not hold")
                    direction = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port_direction[pin], "INOUT")
                else:
                    master = self.cells.get(cell)
                    if master is None:
                        fail(f"{def_path}: net {net} names cell {cell}, which COMPONENTS does not hold")
                    if master not in directions:
                        fail(f"cell type {master} of {cell} is in no LEF")
                    direction = directions[master].get(pin)
                    if direction is None:
                        fail(f"cell type {master} has no pin {pin} in its LEF")
                    self.net_of[(cell, pin)] = net
                if direction in ("OUTPUT", "INOUT"):
                    drivers.append((cell, pin))
                if direction in ("INPUT", "INOUT"):
                    loads.append((cell, pin))
            if len(drivers) == 1:
                self.driver[net] = drivers[0]
            elif len(drivers) > 1:
                fail(f"{def_path}: net {net} has {len(drivers)} drivers")
            self.loads[net] = loads
        self.directions = directions
        self.port_cones = {}

    def master(self, cell):
        return self.cells[cell]

    def outputs(self, cell):
        pins = self.directions[self.cells[cell]]
        return [pin for pin, direction in pins.items() if direction == "OUTPUT"]

    def inputs(self, cell):
        pins = self.directions[self.cells[cell]]
        return [pin for pin, direction in pins.items() if direction == "INPUT"]

    def chain_ends(self, hold):
        """The first loads that are no hold buffers, from a hold buffer's output on."""
        ends = set()
        seen = {hold}
        queue = [hold]
        while queue:
            cell = queue.pop()
            for pin in self.outputs(cell):
                net = self.net_of.get((cell, pin))
                for load in self.loads.get(net, ()):
                    load_cell = load[0]
                    if load_cell is not None and HOLD_NAME.fullmatch(load_cell):
                        if load_cell not in seen:
                            seen.add(load_cell)
                            queue.append(load_cell)
                    else:
                        ends.add(load)
        return ends

    def beyond(self, ends):
        """Register, clock gate and SRAM inputs and output ports that the loads lead to
        through combinational cells."""
        found = set()
        seen = set()
        stack = list(ends)
        while stack:
            end = stack.pop()
            if end in seen:
                continue
            seen.add(end)
            cell = end[0]
            if cell is None or SEQUENTIAL.match(self.master(cell)):
                found.add(end)
                continue
            for pin in self.outputs(cell):
                stack.extend(self.loads.get(self.net_of.get((cell, pin)), ()))
        return found

    def input_ports(self, net):
        """Input ports (clock ports aside) in the combinational fan-in of a net."""
        cones = self.port_cones
        stack = [(net, False)]
        open_nets = set()
        while stack:
            current, expanded = stack.pop()
            if current in cones:
                continue
            driver = self.driver.get(current)
            if driver is None or (driver[0] is not None and SEQUENTIAL.match(self.master(driver[0]))):
                cones[current] = frozenset()
                continue
            if driver[0] is None:
                cones[current] = frozenset() if driver[1] in self.untimed else frozenset([driver[1]])
                continue
            fan_in = [self.net_of.get((driver[0], pin)) for pin in self.inputs(driver[0])]
            fan_in = [name for name in fan_in if name is not None]
            if expanded:
                open_nets.discard(current)
                cones[current] = frozenset().union(*(cones[name] for name in fan_in))
                continue
            if current in open_nets:
                fail(f"combinational loop through net {current}")
            open_nets.add(current)
            stack.append((current, True))
            for name in fan_in:
                if name not in cones:
                    if name in open_nets:
                        fail(f"combinational loop through net {name}")
                    stack.append((name, False))
        return cones[net]


# SCAN HOPS
def read_hop_classes(chains_path, hops_path):
    """Chains in order {chain: [flop]}, and per flop its chain, position, hop class
    and the hold buffers that the hops table gives for its hop."""
    for path in (chains_path, hops_path):
        if not path.exists():
            fail(f"missing scan report {path}")
    chains = defaultdict(list)
    with chains_path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:4] != ["chain", "position", "clock", "instance"]:
            fail(f"{chains_path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[1].isdigit():
                fail(f"{chains_path}:{number}: unreadable line")
            chain, position, _, flop = fields
            if int(position) != len(chains[chain]):
                fail(f"{chains_path}:{number}: position {position} out of order in chain {chain}")
            chains[chain].append(flop)
    hops = {}
    with hops_path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["chain", "position", "class", "launch_gate", "capture_gate", "hold_buffers"]:
            fail(f"{hops_path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6 or not fields[1].isdigit() or not fields[5].isdigit():
                fail(f"{hops_path}:{number}: unreadable line")
            hops[(fields[0], int(fields[1]))] = (fields[2], int(fields[5]))
    flops = {}
    for chain, order in chains.items():
        for position, flop in enumerate(order):
            if (chain, position) not in hops:
                fail(f"{hops_path}: no hop for chain {chain} position {position} ({flop})")
            hop_class, hold_count = hops.pop((chain, position))
            flops[flop] = (chain, position, hop_class, hold_count)
    if hops:
        chain, position = next(iter(hops))
        fail(f"{hops_path}: hop at chain {chain} position {position}, which the chain record does not hold")
    if not flops:
        fail(f"{chains_path}: no chains")
    return chains, flops


def check_hops_against_layout(layout, chains, flops, hops_path):
    """Count the hold buffers of every hop in the layout, as the scan hops check
    does, so that a table from an older layout is caught."""
    for chain, order in chains.items():
        previous = None
        for position, flop in enumerate(order):
            if flop not in layout.cells:
                fail(f"chain {chain} position {position}: no cell {flop} in the layout")
            net = layout.net_of.get((flop, "SI"))
            count = 0
            while net is not None:
                cell, pin = layout.driver.get(net, (None, None))
                if cell is None:
                    if previous is not None or pin is None:
                        fail(f"chain {chain} position {position}: scan input of {flop} traces to net {net}")
                    break
                if cell == previous:
                    break
                if not HOP_BUFFER.match(layout.master(cell)) or (cell, "A") not in layout.net_of:
                    fail(f"chain {chain} position {position}: scan input of {flop} reaches {cell}")
                count += 1 if HOLD_NAME.fullmatch(cell) else 0
                net = layout.net_of[(cell, "A")]
            if count != flops[flop][3]:
                fail(f"{hops_path} gives {flops[flop][3]} hold buffers into {flop}, the layout {count}:"
                     " the table is from another layout")
            previous = flop


# SPLIT BY ENDPOINT
def endpoint_class(layout, flops, end):
    """(class, detail) of the first load after a hold buffer chain."""
    cell, pin = end
    if cell is None:
        return ("other", f"output port {pin}")
    master = layout.master(cell)
    if SCAN_FLOP.match(master) and pin in ("SI", "SE"):
        if cell not in flops:
            fail(f"no hop class for {cell}/{pin}: the flop is in no chain")
        return ("scan input" if pin == "SI" else "scan enable", flops[cell][2])
    # An input port register's D reaches a port with a hold check through logic alone
    if REGISTER.match(master) and pin == "D":
        ports = layout.input_ports(layout.net_of[(cell, pin)])
        return ("input port register" if ports else "other register", "")
    if master.startswith("fakeram"):
        for prefix, group in SRAM_GROUPS:
            if pin.startswith(prefix):
                return ("SRAM pin", group)
        return ("SRAM pin", pin)
    return ("other", f"{master.split('_ASAP7')[0]} {pin}")


def buffer_class(classes):
    """One class for a buffer from those of its loads: theirs where they share one,
    else "mixed" unless only the detail (hop class, cell type) differs."""
    if len(classes) == 1:
        return next(iter(classes))
    names = sorted({name for name, _ in classes})
    if len(names) == 1:
        return (names[0], "several hop classes" if names[0].startswith("scan") else "several cell types")
    return ("mixed", " + ".join(names))


def class_label(key, hops=True):
    if not key[1] or (not hops and key[0].startswith("scan")):
        return key[0]
    return f"{key[0]}, {key[1]}"


def split_by_endpoint(def_path, lef_paths, sdc_path, chains_path, hops_path):
    layout = Layout(def_path, lef_paths, sdc_path)
    chains, flops = read_hop_classes(chains_path, hops_path)
    check_hops_against_layout(layout, chains, flops, hops_path)
    buffers = Counter()
    endpoints = defaultdict(set)
    beyond = Counter()
    holds = sorted(cell for cell in layout.cells if HOLD_NAME.fullmatch(cell))
    for hold in holds:
        ends = layout.chain_ends(hold)
        if not ends:
            fail(f"hold buffer {hold} ends open: no load after its chain")
        classes = {end: endpoint_class(layout, flops, end) for end in ends}
        key = buffer_class(set(classes.values()))
        buffers[key] += 1
        endpoints[key].update(ends)
        # Where a chain ends on logic, the endpoints behind it
        if key[0] in ("other", "mixed"):
            logic = [end for end in ends if classes[end][0] == "other"]
            found = {class_label(endpoint_class(layout, flops, end), hops=False) for end in layout.beyond(logic)}
            beyond[" + ".join(sorted(found)) or "no endpoint"] += 1
    if sum(buffers.values()) != len(holds):
        fail(f"the split holds {sum(buffers.values())} buffers, the layout {len(holds)}")
    return buffers, endpoints, beyond, len(holds)


def print_split(buffers, endpoints, beyond, total, def_path, hops_path):
    rows = [(name, hop) for name in ("scan input", "scan enable") for hop in HOP_CLASSES + ("several hop classes",)]
    rows += [("input port register", ""), ("other register", "")]
    rows += [("SRAM pin", group) for group in ("address", "write data", "enables")]
    rows += sorted(key for key in buffers if key not in rows)
    print()
    print(f"HOLD BUFFERS BY THE ENDPOINT OF THEIR CHAIN ({def_path.name}, hop classes from {hops_path.name})")
    print(f"{'class':46} {'buffers':>7} {'endpoints':>9}")
    for key in rows:
        print(f"{class_label(key):46} {buffers[key]:7d} {len(endpoints[key]):9d}")
    print(f"{'all':46} {total:7d}")
    if beyond:
        print()
        print("CHAINS THAT END ON LOGIC (other and mixed) BY THE ENDPOINTS BEHIND IT")
        for name, count in sorted(beyond.items(), key=lambda item: (-item[1], item[0])):
            print(f"{name:46} {count:7d}")


def main():
    arguments = sys.argv[1:]
    extra = []
    while "--eco" in arguments:
        index = arguments.index("--eco")
        if index + 1 >= len(arguments) or "=" not in arguments[index + 1]:
            sys.exit("usage: --eco LABEL=LOG")
        label, log = arguments[index + 1].split("=", 1)
        extra.append((label, Path(log)))
        del arguments[index:index + 2]
    options = {"--lef": [], "--chains": [], "--hops": [], "--sdc": []}
    for option, values in options.items():
        while option in arguments:
            index = arguments.index(option)
            if index + 1 >= len(arguments):
                sys.exit(f"usage: {option} FILE")
            values.append(Path(arguments[index + 1]))
            del arguments[index:index + 2]
    if len(arguments) not in (1, 2) or any(len(options[name]) > 1 for name in ("--chains", "--hops", "--sdc")):
        sys.exit("usage: hold_buffers.py LOG_DIR [LAYOUT.def] [--eco LABEL=LOG]... [--lef LEF]... "
                 "[--sdc FUNC.sdc] [--chains CHAINS.tsv] [--hops HOPS_FF.tsv]")
    log_dir = Path(arguments[0])
    # The layout's own reports folder, as the scan hops check writes it, and the functional
    # constraints that the final stage wrote beside the layout
    if len(arguments) == 2:
        reports = Path(arguments[1]).absolute().parent.parent / "reports"
        sdc_path = (options["--sdc"] or [Path(arguments[1]).parent / "7_final_views.sdc"])[0]
        chains_path = (options["--chains"] or [reports / "scan_chains.tsv"])[0]
        hops_path = (options["--hops"] or [reports / "scan_hops_ff.tsv"])[0]
        platform = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
        lef_paths = options["--lef"] or [platform / "lef" / f"{name}.lef" for name in CELL_LEFS]
    rows = []
    for label, path in extra:
        steps, _, _ = read_steps(path, label)
        if not any(kind == "hold" for _, kind, *_ in steps):
            fail(f"{path}: no labelled hold repair")
    for stage, log in STAGES:
        steps, skipped, kept = read_steps(log_dir / log, LABEL_STAGE[stage])
        has_hold = any(kind == "hold" for _, kind, *_ in steps)
        if stage in ("tree", "route") and not has_hold:
            fail(f"{log_dir / log}: no labelled hold repair")
        if stage in ("trim", "ECO") and not (has_hold or skipped or kept):
            fail(f"{log_dir / log}: no labelled or skipped hold repair and no note that the stage kept the database")
        functional = sum(step[3] for step in steps)
        shift = sum(step[4] for step in steps)
        removed = sum(step[5] for step in steps)
        rows.append((stage, functional, shift, removed, log))
    for label, path in extra:
        steps, _, _ = read_steps(path, label)
        rows.append((label, sum(step[3] for step in steps), sum(step[4] for step in steps),
                     sum(step[5] for step in steps), str(path)))
    # Removed counts the hold buffers that a stage's labelled steps took out, by repair or recovery
    print(f"{'stage':8} {'functional':>10} {'scan shift':>10} {'all':>6} {'removed':>8}")
    totals = [0, 0, 0]
    for stage, functional, shift, removed, log in rows:
        totals[0] += functional
        totals[1] += shift
        totals[2] += removed
        print(f"{stage:8} {functional:10d} {shift:10d} {functional + shift:6d} {removed:8d}  ({log})")
    print(f"{'all':8} {totals[0]:10d} {totals[1]:10d} {totals[0] + totals[1]:6d} {totals[2]:8d}")
    # The repairs name their buffers holdN; later repairs may remove some
    if len(arguments) == 2:
        layout = Path(arguments[1])
        if not layout.exists():
            fail(f"missing layout {layout}")
        placed = 0
        with layout.open() as handle:
            for line in handle:
                if re.match(r"\s*- hold\d+ ", line):
                    placed += 1
        print(f"{'in the layout':19} {placed:6d}  ({layout.name})")
        buffers, endpoints, beyond, total = split_by_endpoint(layout, lef_paths, sdc_path, chains_path, hops_path)
        if total != placed:
            fail(f"the split reads {total} hold buffers in {layout}, the count above {placed}")
        print_split(buffers, endpoints, beyond, total, layout, hops_path)


if __name__ == "__main__":
    main()
