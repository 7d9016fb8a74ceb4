#!/usr/bin/env python3
import argparse
import math
import re
import sys

from layout_files import FormatError

CLOCK_PIN = "CLK"
REGISTER = re.compile(r"^(SDFH|DFF)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV)")
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|SRAM|L|R)$")
NOT_STANDARD_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PLACEMENT_TOLERANCE_UM = 0.001
TRACE_LIMIT = 64

COMPONENT_WORDS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "ROUTEHALO": 3}
PIN_KEYWORDS = {"NET", "SPECIAL", "DIRECTION", "USE", "PORT", "LAYER", "POLYGON", "VIA", "PLACED", "FIXED",
                "COVER", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MASK", "SPACING",
                "DESIGNRULEWIDTH", "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL"}
NET_KEYWORDS = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SOURCE", "WEIGHT", "NONDEFAULTRULE",
                "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "FREQUENCY", "XTALK", "SHIELDNET"}


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--list", dest="spare_list", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings that give macro_halo")
    parser.add_argument("--report")
    parser.add_argument("--used", help="spares that a metal fix wired in: instance, cell, cluster, use")
    return parser.parse_args()


# LEF
def read_lef(paths):
    cells = {}
    for path in paths:
        with open(path) as source:
            lines = source.read().splitlines()
        macro = None
        pin = None
        in_obs = False
        in_properties = False
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            if in_properties:
                in_properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None:
                if words[0] == "PROPERTYDEFINITIONS":
                    in_properties = True
                elif words[0] == "MACRO":
                    if len(words) != 2:
                        raise FormatError(f"{where}: unreadable MACRO line")
                    macro = words[1]
                    cells[macro] = {"class": None, "size": None, "pins": {}}
                continue
            cell = cells[macro]
            if in_obs:
                in_obs = words != ["END"]
            elif pin is not None:
                if words == ["END", pin]:
                    if cell["pins"][pin]["direction"] is None:
                        raise FormatError(f"{where}: pin {pin} of {macro} has no DIRECTION")
                    pin = None
                elif words[0] == "DIRECTION":
                    if len(words) != 3 or words[2] != ";":
                        raise FormatError(f"{where}: unreadable DIRECTION")
                    cell["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE":
                    if len(words) != 3 or words[2] != ";":
                        raise FormatError(f"{where}: unreadable USE")
                    cell["pins"][pin]["use"] = words[1]
            elif words[0] == "PIN":
                if len(words) != 2:
                    raise FormatError(f"{where}: unreadable PIN line")
                pin = words[1]
                cell["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "SIZE":
                if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                    raise FormatError(f"{where}: unreadable SIZE")
                cell["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS":
                if words[-1] != ";" or len(words) < 3:
                    raise FormatError(f"{where}: unreadable CLASS")
                cell["class"] = " ".join(words[1:-1])
            elif words == ["END", macro]:
                if cell["size"] is None or cell["class"] is None:
                    raise FormatError(f"{where}: macro {macro} lacks SIZE or CLASS")
                macro = None
        if macro is not None:
            raise FormatError(f"{path}: macro {macro} has no END")
    if not cells:
        raise FormatError("the LEF files hold no macros")
    return cells


# DEF
def section(text, name, path):
    start = re.search(rf"^{name} (\d+) ;[ \t]*$", text, re.M)
    if not start:
        raise FormatError(f"{path}: no {name} section")
    end = re.compile(rf"^END {name}[ \t]*$", re.M).search(text, start.end())
    if not end:
        raise FormatError(f"{path}: {name} has no END")
    body = text[start.end():end.start()]
    if "#" in body:
        body = re.sub(r"(?m)^[ \t]*#.*$", "", body)
    statements = body.split(";")
    if statements[-1].strip():
        raise FormatError(f"{path}: {name} ends without a semicolon: {statements[-1].split()[:6]}")
    return int(start.group(1)), statements[:-1], start.start()


def placement(words, index, where):
    if words[index + 1] != "(" or words[index + 4] != ")":
        raise FormatError(f"{where}: unreadable placement")
    return int(words[index + 2]), int(words[index + 3]), words[index + 5]


def read_def(path):
    with open(path) as source:
        text = source.read()
    design = {"units": None, "die": None, "components": {}, "ports": {}, "nets": {}, "pin_net": {}}

    component_count, statements, first_section = section(text, "COMPONENTS", path)
    header = re.sub(r"(?m)^[ \t]*#.*$", "", text[:first_section])
    units = re.findall(r"^[ \t]*UNITS\b.*$", header, re.M)
    if len(units) != 1:
        raise FormatError(f"{path}: {len(units)} UNITS statements before COMPONENTS")
    match = re.fullmatch(r"\s*UNITS DISTANCE MICRONS (\d+) ;\s*", units[0])
    if not match:
        raise FormatError(f"{path}: unreadable {units[0].strip()}")
    design["units"] = int(match.group(1))
    die = re.findall(r"^[ \t]*DIEAREA\b.*$", header, re.M)
    if len(die) != 1:
        raise FormatError(f"{path}: {len(die)} DIEAREA statements before COMPONENTS")
    match = re.fullmatch(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;\s*", die[0])
    if not match:
        raise FormatError(f"{path}: DIEAREA is not a rectangle: {die[0].strip()}")
    design["die"] = tuple(int(value) for value in match.groups())

    # Components
    for statement in statements:
        words = statement.split()
        where = f"{path}: component {' '.join(words[1:3])}"
        if len(words) < 3 or words[0] != "-":
            raise FormatError(f"{path}: unreadable component {' '.join(words[:8])}")
        component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
        index = 3
        try:
            while index < len(words):
                if words[index] != "+":
                    raise FormatError(f"{where}: unexpected {words[index]}")
                key = words[index + 1]
                if key in ("PLACED", "FIXED", "COVER"):
                    component["x"], component["y"], component["orient"] = placement(words, index + 1, where)
                    component["status"] = key
                    index += 7
                elif key == "UNPLACED":
                    component["status"] = key
                    index += 2
                elif key in COMPONENT_WORDS:
                    index += 2 + COMPONENT_WORDS[key]
                elif key == "HALO":
                    index += 7 if words[index + 2] == "SOFT" else 6
                else:
                    raise FormatError(f"{where}: unknown attribute + {key}")
        except (IndexError, ValueError):
            raise FormatError(f"{where}: unreadable attributes {' '.join(words[3:])}")
        if words[1] in design["components"]:
            raise FormatError(f"{where}: listed twice")
        design["components"][words[1]] = component
    if len(design["components"]) != component_count:
        raise FormatError(f"{path}: COMPONENTS gives {component_count}, the section holds "
                          f"{len(design['components'])}")

    # Ports
    port_count, statements, _ = section(text, "PINS", path)
    for statement in statements:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            raise FormatError(f"{path}: unreadable pin {' '.join(words[:8])}")
        port = {"net": None, "direction": None}
        for index, word in enumerate(words):
            if word != "+":
                continue
            key = words[index + 1] if index + 1 < len(words) else ""
            if key not in PIN_KEYWORDS:
                raise FormatError(f"{path}: pin {words[1]}: unknown attribute + {key}")
            if key == "NET":
                port["net"] = words[index + 2]
            elif key == "DIRECTION":
                port["direction"] = words[index + 2]
        if port["net"] is None or port["direction"] is None:
            raise FormatError(f"{path}: pin {words[1]} lacks NET or DIRECTION")
        design["ports"][words[1]] = port
    if len(design["ports"]) != port_count:
        raise FormatError(f"{path}: PINS gives {port_count}, the section holds {len(design['ports'])}")

    # Nets: connections come before the first attribute, routing after it
    net_count, statements, _ = section(text, "NETS", path)
    nets = design["nets"]
    pin_net = design["pin_net"]
    for statement in statements:
        plus = statement.find("+")
        head = statement if plus < 0 else statement[:plus]
        words = head.split()
        if len(words) < 2 or words[0] != "-" or (len(words) - 2) % 4:
            raise FormatError(f"{path}: unreadable net {' '.join(words[:10])}")
        name = words[1]
        if name in nets:
            raise FormatError(f"{path}: net {name} listed twice")
        pins = []
        ports = []
        for index in range(2, len(words), 4):
            if words[index] != "(" or words[index + 3] != ")":
                raise FormatError(f"{path}: net {name}: unreadable connection {' '.join(words[index:index + 4])}")
            inst, pin = words[index + 1], words[index + 2]
            if inst == "PIN":
                ports.append(pin)
                continue
            if (inst, pin) in pin_net:
                raise FormatError(f"{path}: {inst}/{pin} is on nets {pin_net[(inst, pin)]} and {name}")
            pin_net[(inst, pin)] = name
            pins.append((inst, pin))
        if plus >= 0:
            for key in re.findall(r"\+\s*(\S+)", statement[plus:]):
                if key not in NET_KEYWORDS:
                    raise FormatError(f"{path}: net {name}: unknown attribute + {key}")
        nets[name] = {"pins": pins, "ports": ports}
    if len(nets) != net_count:
        raise FormatError(f"{path}: NETS gives {net_count}, the section holds {len(nets)}")
    return design


# PLAN AND LIST
def read_plan(path):
    cells = []
    limits = {}
    with open(path) as source:
        rows = [line.rstrip("\n") for line in source]
    rows = [row for row in rows if row.strip() and not row.startswith("#")]
    if not rows or rows[0].split("\t") != ["kind", "name", "value", "class", "tied"]:
        raise FormatError(f"{path}: no header kind, name, value, class, tied")
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) != 5:
            raise FormatError(f"{path}: unreadable row {row}")
        kind, name, value, group, tied = fields
        if kind == "cell":
            cells.append({"cell": name, "count": int(value), "class": group, "tied": tied.split()})
        elif kind == "limit":
            limits[name] = {"value": value, "tied": tied}
        else:
            raise FormatError(f"{path}: unknown row kind {kind}")
    for name in ("tie_cell", "budget", "reach_um", "tie_load", "clusters"):
        if name not in limits:
            raise FormatError(f"{path}: no limit row {name}")
    if not cells:
        raise FormatError(f"{path}: no cell rows")
    tie_pins = limits["tie_cell"]["tied"].split()
    if len(tie_pins) != 1:
        raise FormatError(f"{path}: the tie_cell row must give exactly one output pin")
    return {"cells": cells, "tie_cell": limits["tie_cell"]["value"], "tie_pin": tie_pins[0],
            "budget": float(limits["budget"]["value"]), "reach_um": float(limits["reach_um"]["value"]),
            "tie_load": int(limits["tie_load"]["value"]), "clusters": int(limits["clusters"]["value"])}


def read_list(path):
    spares = {}
    with open(path) as source:
        rows = source.read().splitlines()
    if not rows or rows[0].split("\t") != ["instance", "cell", "cluster", "clock", "x_um", "y_um"]:
        raise FormatError(f"{path}: no header instance, cell, cluster, clock, x_um, y_um")
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        if len(fields) != 6:
            raise FormatError(f"{path}:{number}: unreadable row {row}")
        name, cell, cluster, clock, x, y = fields
        if name in spares:
            raise FormatError(f"{path}:{number}: {name} listed twice")
        try:
            spares[name] = {"cell": cell, "cluster": int(cluster), "clock": clock, "x": float(x), "y": float(y)}
        except ValueError:
            raise FormatError(f"{path}:{number}: unreadable row {row}")
    if not spares:
        raise FormatError(f"{path}: no spares listed")
    return spares


def read_used(path, spares):
    used = {}
    with open(path) as source:
        rows = source.read().splitlines()
    if not rows or rows[0].split("\t") != ["instance", "cell", "cluster", "use"]:
        raise FormatError(f"{path}: no header instance, cell, cluster, use")
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        if len(fields) != 4 or not fields[3].strip():
            raise FormatError(f"{path}:{number}: unreadable row {row}")
        name, cell, cluster, use = fields
        if name in used:
            raise FormatError(f"{path}:{number}: {name} listed twice")
        if name not in spares:
            raise FormatError(f"{path}:{number}: {name} is not on the spare list")
        if cell != spares[name]["cell"] or cluster != str(spares[name]["cluster"]):
            raise FormatError(f"{path}:{number}: {name} is a {cell} of cluster {cluster}, the spare list gives "
                              f"{spares[name]['cell']} of cluster {spares[name]['cluster']}")
        used[name] = use
    if not used:
        raise FormatError(f"{path}: no used spares listed")
    return used


def read_halo(path):
    with open(path) as source:
        match = re.search(r"^set macro_halo (\S+)\s*$", source.read(), re.M)
    if not match:
        raise FormatError(f"{path}: no macro_halo")
    return float(match.group(1))


# LAYOUT
class Layout:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.units = design["units"]
        self.components = design["components"]
        self.nets = design["nets"]
        self.pin_net = design["pin_net"]
        self.ports = design["ports"]
        self.traced = {}
        for name, component in self.components.items():
            if component["master"] not in cells:
                raise FormatError(f"component {name} of {component['master']}, which no LEF holds")
        for (inst, pin), net in self.pin_net.items():
            if inst not in self.components:
                raise FormatError(f"net {net} connects {inst}, which is no component")
            if pin not in cells[self.components[inst]["master"]]["pins"]:
                raise FormatError(f"net {net} connects {inst}/{pin}, a pin that "
                                  f"{self.components[inst]['master']} lacks")
        for net in self.nets.values():
            for port in net["ports"]:
                if port not in self.ports:
                    raise FormatError(f"a net connects port {port}, which PINS lacks")

    def box(self, name):
        component = self.components[name]
        if component["x"] is None:
            raise FormatError(f"component {name} is not placed")
        width, height = self.cells[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["x"], component["y"]
        return (x, y, x + round(width * self.units), y + round(height * self.units))

    def centre(self, name):
        x0, y0, x1, y1 = self.box(name)
        return ((x0 + x1) / 2 / self.units, (y0 + y1) / 2 / self.units)

    def area(self, name):
        width, height = self.cells[self.components[name]["master"]]["size"]
        return width * height

    def direction(self, inst, pin):
        return self.cells[self.components[inst]["master"]]["pins"][pin]["direction"]

    def drivers(self, net):
        sources = [f"{inst}/{pin}" for inst, pin in self.nets[net]["pins"]
                   if self.direction(inst, pin) in ("OUTPUT", "INOUT")]
        sources += [f"port {port}" for port in self.nets[net]["ports"]
                    if self.ports[port]["direction"] in ("INPUT", "INOUT")]
        return sources

    # Clock port that drives a net, as (port, None) or (None, fault)
    def trace(self, net, through_gates):
        key = (net, through_gates)
        if key in self.traced:
            return self.traced[key]
        path = []
        result = None
        pin_name = "the clock pin"
        while result is None:
            if net is None:
                result = (None, f"{pin_name} is unconnected")
                break
            if (net, through_gates) in self.traced:
                result = self.traced[(net, through_gates)]
                break
            if net in path or len(path) > TRACE_LIMIT:
                result = (None, f"net {net} lies on a loop or a chain over {TRACE_LIMIT} cells")
                break
            path.append(net)
            ports = [port for port in self.nets[net]["ports"] if self.ports[port]["direction"] == "INPUT"]
            sources = [(inst, pin) for inst, pin in self.nets[net]["pins"]
                       if self.direction(inst, pin) in ("OUTPUT", "INOUT")]
            if len(ports) + len(sources) != 1:
                result = (None, f"net {net} has {len(ports) + len(sources)} drivers")
            elif ports:
                result = (ports[0], None)
            else:
                inst, pin = sources[0]
                master = self.components[inst]["master"]
                if CLOCK_BUFFER.match(master) and pin == "Y":
                    net = self.pin_net.get((inst, "A"))
                    pin_name = f"{inst}/A"
                elif through_gates and CLOCK_GATE.match(master) and pin == "GCLK":
                    net = self.pin_net.get((inst, CLOCK_PIN))
                    pin_name = f"{inst}/{CLOCK_PIN}"
                else:
                    allowed = "buffer, inverter or clock gate" if through_gates else "buffer or inverter"
                    result = (None, f"net {net} is driven by {inst}/{pin} ({master}), not a {allowed}")
        for step in path:
            self.traced[(step, through_gates)] = result
        return result


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def threshold(master):
    match = THRESHOLD.search(master)
    return match.group(1) if match else "other"


# CHECKS
def spare_class(master, plan):
    if master == plan["tie_cell"]:
        return "tie"
    for row in plan["cells"]:
        if row["cell"] == master:
            return row["class"]
    return "unplanned"


def check_list(layout, spares, faults):
    units = layout.units
    tolerance = PLACEMENT_TOLERANCE_UM * units + 1e-6
    x0, y0, x1, y1 = layout.design["die"]
    present = {}
    for name, spare in spares.items():
        component = layout.components.get(name)
        if component is None:
            faults.append(f"{name} is listed but not in the layout")
            continue
        if component["master"] != spare["cell"]:
            faults.append(f"{name} is a {component['master']}, the list gives {spare['cell']}")
        if component["status"] not in ("PLACED", "FIXED", "COVER"):
            faults.append(f"{name} is {component['status']}, not FIXED")
            continue
        present[name] = spare
        if (abs(component["x"] - spare["x"] * units) > tolerance
                or abs(component["y"] - spare["y"] * units) > tolerance):
            faults.append(f"{name} placed at ({component['x'] / units:.3f}, {component['y'] / units:.3f}), "
                          f"the list gives ({spare['x']:.3f}, {spare['y']:.3f})")
        if component["status"] != "FIXED":
            faults.append(f"{name} is {component['status']}, not FIXED")
        bx0, by0, bx1, by1 = layout.box(name)
        if bx0 < x0 or by0 < y0 or bx1 > x1 or by1 > y1:
            faults.append(f"{name} lies outside the die")
    for name in layout.components:
        if name.startswith("spare_") and name not in spares:
            faults.append(f"{name} is in the layout but not listed")
    return present


def group_clusters(present, faults):
    clusters = {}
    for name, spare in present.items():
        cluster = clusters.setdefault(spare["cluster"], {"clock": spare["clock"], "members": []})
        if spare["clock"] != cluster["clock"]:
            faults.append(f"{name} is listed on {spare['clock']}, the rest of cluster {spare['cluster']} "
                          f"on {cluster['clock']}")
        cluster["members"].append(name)
    return clusters


def check_mix(layout, plan, clusters, faults):
    tie_cell = plan["tie_cell"]
    planned = {row["cell"] for row in plan["cells"]}
    tied = sum(row["count"] * len(row["tied"]) for row in plan["cells"])
    ties = math.ceil(tied / plan["tie_load"])
    for number, cluster in sorted(clusters.items()):
        held = {}
        for name in cluster["members"]:
            master = layout.components[name]["master"]
            held[master] = held.get(master, 0) + 1
        for row in plan["cells"]:
            if held.get(row["cell"], 0) != row["count"]:
                faults.append(f"cluster {number} holds {held.get(row['cell'], 0)} {row['cell']}, "
                              f"the plan gives {row['count']}")
        if held.get(tie_cell, 0) != ties:
            faults.append(f"cluster {number} holds {held.get(tie_cell, 0)} {tie_cell}, {tied} tied pins need {ties}")
        for master in sorted(set(held) - planned - {tie_cell}):
            faults.append(f"cluster {number} holds {held[master]} {master}, which the plan does not give")


def signal_inputs(pins):
    return [pin for pin, info in pins.items()
            if info["direction"] == "INPUT" and info["use"] == "SIGNAL" and pin != CLOCK_PIN]


def check_connections(layout, plan, present, used, faults):
    components = layout.components
    tie_cell, tie_pin, tie_load = plan["tie_cell"], plan["tie_pin"], plan["tie_load"]
    plan_tied = {row["cell"]: row["tied"] for row in plan["cells"]}
    plan_faults = set()
    for name, spare in present.items():
        master = components[name]["master"]
        pins = layout.cells[master]["pins"]
        if name in used:
            continue

        # Tie loads
        if master == tie_cell:
            net = layout.pin_net.get((name, tie_pin))
            if net is not None:
                loads = len(layout.nets[net]["pins"]) - 1 + len(layout.nets[net]["ports"])
                if loads > tie_load:
                    faults.append(f"tie net {net} carries {loads} pins, the limit is {tie_load}")
            continue

        # Tied inputs, those that the plan leaves out included
        tied = list(plan_tied.get(master, []))
        for pin in signal_inputs(pins):
            if pin not in tied:
                if master in plan_tied:
                    plan_faults.add(f"the plan does not tie {pin} of {master}")
                tied.append(pin)
        for pin in tied:
            if pin not in pins:
                plan_faults.add(f"the plan ties {pin} of {master}, which has no such pin")
                continue
            net = layout.pin_net.get((name, pin))
            if net is None:
                faults.append(f"{name} input {pin} is unconnected, not on a tie")
                continue
            if layout.nets[net]["ports"]:
                faults.append(f"{name} input {pin} is on net {net}, which has port {layout.nets[net]['ports'][0]}")
                continue
            sources = layout.drivers(net)
            driver = sources[0].split("/")[0] if len(sources) == 1 else None
            if (driver is None or sources[0] != f"{driver}/{tie_pin}" or driver not in present
                    or components[driver]["master"] != tie_cell
                    or present[driver]["cluster"] != spare["cluster"]):
                faults.append(f"{name} input {pin} is on net {net}, driven by {', '.join(sources) or 'nothing'}, "
                              f"not on a tie of cluster {spare['cluster']}")

        # Open outputs
        for pin, info in pins.items():
            if info["direction"] not in ("OUTPUT", "INOUT") or info["use"] in ("POWER", "GROUND"):
                continue
            net = layout.pin_net.get((name, pin))
            if net is None:
                continue
            others = len(layout.nets[net]["pins"]) - 1 + len(layout.nets[net]["ports"])
            if others:
                faults.append(f"{name} output {pin} drives net {net} with {others} other pins")
    faults.extend(sorted(plan_faults))


# A used spare must have every signal input off the ties and a load on every output
def check_used(layout, plan, present, used, faults):
    lines = ["", f"{'used spare':<22} {'cell':<22} {'cluster':>7}  inputs, output net and its loads, use"]
    for name in used:
        if name not in present:
            continue
        master = layout.components[name]["master"]
        pins = layout.cells[master]["pins"]
        inputs = []
        for pin in signal_inputs(pins):
            net = layout.pin_net.get((name, pin))
            if net is None:
                faults.append(f"used spare {name} input {pin} is unconnected")
                continue
            sources = layout.drivers(net)
            tied = [source for source in sources if not source.startswith("port ")
                    and layout.components[source.split("/")[0]]["master"] == plan["tie_cell"]]
            if tied:
                faults.append(f"used spare {name} input {pin} is still on tie net {net} ({tied[0]})")
            elif len(sources) != 1:
                faults.append(f"used spare {name} input {pin} is on net {net} with {len(sources)} drivers")
            inputs.append(f"{pin}={net}")
        outputs = []
        for pin, info in pins.items():
            if info["direction"] not in ("OUTPUT", "INOUT") or info["use"] in ("POWER", "GROUND"):
                continue
            net = layout.pin_net.get((name, pin))
            loads = 0 if net is None else len(layout.nets[net]["pins"]) - 1 + len(layout.nets[net]["ports"])
            if loads == 0:
                faults.append(f"used spare {name} output {pin} drives no load")
            outputs.append(f"{pin}={net or '-'} ({loads} loads)")
        lines.append(f"{name:<22} {master:<22} {present[name]['cluster']:>7}  {' '.join(inputs)}, "
                     f"{' '.join(outputs)}, {used[name]}")
    return lines


def check_spare_clocks(layout, present, faults):
    clocks = {}
    leaves = {}
    for name, spare in present.items():
        if CLOCK_PIN not in layout.cells[layout.components[name]["master"]]["pins"]:
            continue
        net = layout.pin_net.get((name, CLOCK_PIN))
        port, fault = layout.trace(net, False)
        if fault:
            faults.append(f"{name} clock pin: {fault}")
            continue
        clocks[name] = port
        if port != spare["clock"]:
            faults.append(f"{name} clock pin reaches {port}, the list gives {spare['clock']}")
        leaves[name] = layout.drivers(net)[0]
    return clocks, leaves


def cluster_table(layout, plan, clusters, leaves, used):
    units = layout.units
    classes = [row["class"] for row in plan["cells"]]
    classes = sorted(set(classes), key=classes.index) + ["tie"]
    lines = ["", f"{'cluster':>7} {'clock':<8} {'x um':>8} {'y um':>8} "
             + " ".join(f"{group:>6}" for group in classes)
             + f"  {'box x0':>8} {'y0':>8} {'x1':>8} {'y1':>8}  clock leaf driver, largest distance to centre"]
    largest = (0.0, None)
    for number, cluster in sorted(clusters.items()):
        members = cluster["members"]
        points = [layout.centre(name) for name in members]
        centre = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        boxes = [layout.box(name) for name in members]
        box = (min(b[0] for b in boxes) / units, min(b[1] for b in boxes) / units,
               max(b[2] for b in boxes) / units, max(b[3] for b in boxes) / units)
        counts = {group: 0 for group in classes}
        for name in members:
            group = spare_class(layout.components[name]["master"], plan)
            counts[group] = counts.get(group, 0) + 1

        # Leaf drivers of the spare clock pins; on a placed layout the leaf is the port
        drivers = [leaves[name] for name in members if name in leaves]
        placed = [(manhattan(layout.centre(driver.split("/")[0]), centre), driver.split("/")[0])
                  for driver in drivers if not driver.startswith("port ")]
        if placed:
            worst = max(placed)
            leaf = f"{worst[1]} {worst[0]:.1f} um"
            if worst[0] > largest[0]:
                largest = (worst[0], f"cluster {number}, {worst[1]}")
        else:
            leaf = ", ".join(sorted(set(drivers))) or "-"
        extra = sorted(set(counts) - set(classes))
        taken = sum(1 for name in members if name in used)
        lines.append(f"{number:>7} {cluster['clock']:<8} {centre[0]:>8.2f} {centre[1]:>8.2f} "
                     + " ".join(f"{counts[group]:>6}" for group in classes)
                     + f"  {box[0]:>8.3f} {box[1]:>8.3f} {box[2]:>8.3f} {box[3]:>8.3f}  {leaf}"
                     + "".join(f", {counts[group]} {group}" for group in extra)
                     + (f", {taken} used" if taken else ""))
    if not leaves:
        lines.append("no spare clock pin reaches a clock port")
    elif largest[1]:
        lines.append(f"largest distance from a spare clock pin's leaf driver to its cluster centre: "
                     f"{largest[0]:.1f} um ({largest[1]})")
    else:
        lines.append("every spare clock pin is on a clock port's own net")
    return lines


def check_reach(layout, plan, spares, clusters, spare_clocks, used, faults):
    # Unused spare flops of the clusters that hold an unused spare flop and clock gate on the same clock
    full = {}
    for cluster in clusters.values():
        flops = [name for name in cluster["members"] if name in spare_clocks and name not in used
                 and spare_class(layout.components[name]["master"], plan) == "flop"]
        gates = [name for name in cluster["members"] if name in spare_clocks and name not in used
                 and spare_class(layout.components[name]["master"], plan) == "gate"]
        for clock in {spare_clocks[name] for name in flops} & {spare_clocks[name] for name in gates}:
            full.setdefault(clock, {"clusters": 0, "flops": []})
            full[clock]["clusters"] += 1
            full[clock]["flops"] += [layout.centre(name) for name in flops if spare_clocks[name] == clock]

    reach = {}
    for name, component in layout.components.items():
        master = component["master"]
        if name in spares or not REGISTER.match(master) or CLOCK_GATE.match(master):
            continue
        if layout.cells[master]["class"].startswith("BLOCK"):
            continue
        port, fault = layout.trace(layout.pin_net.get((name, CLOCK_PIN)), True)
        if fault:
            faults.append(f"register {name} reaches no clock port: {fault}")
            continue
        entry = reach.setdefault(port, {"registers": 0, "largest": -1.0, "register": None})
        entry["registers"] += 1
        if port not in full:
            faults.append(f"register {name} on {port}: no cluster holds a spare flop and clock gate on {port}")
            continue
        x, y = layout.centre(name)
        distance = min(abs(x - fx) + abs(y - fy) for fx, fy in full[port]["flops"])
        if distance > entry["largest"]:
            entry["largest"], entry["register"] = distance, name
        if distance > plan["reach_um"]:
            faults.append(f"register {name} on {port} lies {distance:.1f} um from the nearest spare flop of "
                          f"a cluster on its clock, beyond the reach of {plan['reach_um']:g} um")
    if not reach:
        faults.append("the layout holds no registers")

    lines = ["", f"{'clock':<8} {'registers':>9} {'clusters':>8} {'largest um':>10}  farthest register"]
    for port, entry in sorted(reach.items()):
        clusters_on = full[port]["clusters"] if port in full else 0
        largest = f"{entry['largest']:.1f}" if entry["register"] else "-"
        lines.append(f"{port:<8} {entry['registers']:>9} {clusters_on:>8} {largest:>10}  {entry['register'] or '-'}")
    return lines


def check_macros(layout, present, halo, faults):
    margin = round(halo * layout.units)
    macros = [(name, layout.box(name)) for name, component in layout.components.items()
              if layout.cells[component["master"]]["class"].startswith("BLOCK")]
    for name in present:
        x0, y0, x1, y1 = layout.box(name)
        for macro, (mx0, my0, mx1, my1) in macros:
            if x0 < mx1 + margin and x1 > mx0 - margin and y0 < my1 + margin and y1 > my0 - margin:
                faults.append(f"{name} overlaps {macro} or its {halo:g} um halo")


def area_table(layout, plan, present, used):
    by_class = {}
    by_threshold = {}
    for name in present:
        master = layout.components[name]["master"]
        for table, key in ((by_class, spare_class(master, plan)), (by_threshold, "_" + threshold(master))):
            count, area = table.get(key, (0, 0.0))
            table[key] = (count + 1, area + layout.area(name))
    standard = sum(layout.area(name) for name, component in layout.components.items()
                   if not NOT_STANDARD_CELLS.match(component["master"])
                   and not layout.cells[component["master"]]["class"].startswith("BLOCK"))
    total = sum(area for count, area in by_class.values())
    lines = ["", f"{'spares':<10} {'cells':>6} {'um2':>8}"]
    for table in (by_class, by_threshold):
        for key, (count, area) in table.items():
            lines.append(f"{key:<10} {count:>6} {area:>8.1f}")
    lines.append(f"{'all':<10} {len(present):>6} {total:>8.1f}")
    if used:
        taken = {}
        for name in used:
            if name in present:
                group = spare_class(layout.components[name]["master"], plan)
                taken[group] = taken.get(group, 0) + 1
        lines.append(f"used by the fix: {sum(taken.values())} ("
                     + ", ".join(f"{count} {group}" for group, count in taken.items())
                     + f"), {len(present) - sum(taken.values())} spares left")
    share = 100.0 * total / standard if standard else float("nan")
    lines.append(f"spare area {share:.2f}% of {standard:.1f} um2 of standard cells (spares included, fill, decap, "
                 f"tap cells and macros left out); the plan's {100 * plan['budget']:g}% budget sizes the "
                 f"{plan['clusters']} seeded clusters")
    return lines


def check(layout, plan, spares, halo, used):
    faults = []
    present = check_list(layout, spares, faults)
    clusters = group_clusters(present, faults)
    check_mix(layout, plan, clusters, faults)
    check_connections(layout, plan, present, used, faults)
    spare_clocks, leaves = check_spare_clocks(layout, present, faults)
    lines = cluster_table(layout, plan, clusters, leaves, used)
    lines += check_reach(layout, plan, spares, clusters, spare_clocks, used, faults)
    check_macros(layout, present, halo, faults)
    lines += area_table(layout, plan, present, used)
    if used:
        lines += check_used(layout, plan, present, used, faults)
    return lines, faults


def main():
    arguments = parse_arguments()
    try:
        plan = read_plan(arguments.plan)
        spares = read_list(arguments.spare_list)
        used = read_used(arguments.used, spares) if arguments.used else {}
        halo = read_halo(arguments.settings)
        cells = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        layout = Layout(design, cells)
        units = design["units"]
        x0, y0, x1, y1 = design["die"]
        lines = [f"layout {arguments.def_file}: die {(x1 - x0) / units:.3f} x {(y1 - y0) / units:.3f} um, "
                 f"{len(design['components'])} components, {len(design['nets'])} nets",
                 f"spare list {arguments.spare_list}: {len(spares)} cells in "
                 f"{len({spare['cluster'] for spare in spares.values()})} clusters "
                 f"(the plan seeds {plan['clusters']} and adds more for reach)"]
        if used:
            lines.append(f"used spares {arguments.used}: {len(used)} cells, checked as wired in; "
                         f"the reach counts the unused spares alone")
        report, faults = check(layout, plan, spares, halo, used)
        lines += report
    except (FormatError, OSError, ValueError, KeyError, IndexError) as error:
        lines = []
        faults = [str(error)]

    lines += [f"FAIL {fault}" for fault in faults]
    lines.append("spare check failed" if faults else "spare check passed")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    # Written on a failed read too, so that no earlier pass is left behind
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text)
    return 1 if faults else 0

if __name__ == "__main__":
    sys.exit(main())
