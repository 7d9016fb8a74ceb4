#!/usr/bin/env python3
# Routes a metal-only change while every other wire stays as it is. The router cannot be told to keep
# wires, so it works on a scratch layout in which every net that the change leaves alone is a special
# net (wires it never moves), and only the new nets and short stubs to tapped nets are ordinary ones.
#
#   hold:   start DEF + edited DEF (same cells, new connections) -> scratch DEF and a plan
#   splice: edited DEF + the scratch layout after routing + plan -> the ECO's DEF
#
# A pin that leaves a net loses the V1 that lands on it, and the net keeps its other wires. A net that
# gains pins keeps its wires and gets a stub from one of its pins (the anchor) to the new ones; in the
# scratch layout the anchor's own V1 is left out, so that the router can reach the anchor.
import argparse
import json
import re
import sys

# Pins have M1 shapes and some an M2 shape too, reached by a V1 or a V2 that lands on them
PIN_LAYERS = ("M1", "M2")


# DEF READING

def read_def(path):
    text = open(path).read()
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = text.index("\nEND NETS", start.end())
    nets = {}
    order = []
    for entry in re.finditer(r"    - (\S+)(.*?);\n", text[start.end():end + 1], re.S):
        name = entry.group(1)
        body = entry.group(2)
        routed = body.find("+ ROUTED")
        head = body if routed < 0 else body[:routed]
        route = "" if routed < 0 else body[routed:]
        nets[name] = {"head": head, "route": route, "conns": connections(head)}
        order.append(name)
    return {"text": text, "nets_start": start.start(), "nets_end": end, "nets": nets, "order": order}


def connections(head):
    found = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])
    return [(inst, pin) for inst, pin in found]


def components(text):
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    places = {}
    for entry in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section):
        places[entry.group(1)] = (entry.group(2), int(entry.group(3)), int(entry.group(4)), entry.group(5))
    return places


def units(text):
    return int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


# LEF PINS

def read_lef_pins(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            body = macro.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.M | re.S):
                rects = []
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer in PIN_LAYERS:
                        rects.append((layer,) + tuple(float(value) for value in words[1:5]))
                pins[pin.group(1)] = rects
            macros[macro.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
    return macros


def pin_rects(macros, place, pin, dbu):
    master, x, y, orient = place
    width, height, pins = macros[master]
    width, height = round(width * dbu), round(height * dbu)
    rects = []
    for layer, left, bottom, right, top in pins.get(pin, []):
        xs = [round(left * dbu), round(right * dbu)]
        ys = [round(bottom * dbu), round(top * dbu)]
        if orient in ("S", "FN"):
            xs = [width - value for value in xs]
        if orient in ("S", "FS"):
            ys = [height - value for value in ys]
        if orient not in ("N", "S", "FN", "FS"):
            sys.exit("orientation %s of a cell on a changed net is not handled" % orient)
        rects.append((layer, x + min(xs), y + min(ys), x + max(xs), y + max(ys)))
    return rects


# ROUTING STATEMENTS

def statements(route):
    # One statement per layer step: ROUTED or NEW, a layer, then points, vias and patches
    body = route.replace("+ ROUTED", "NEW", 1)
    return [part.strip() for part in re.split(r"\s*NEW\s+", body) if part.strip()]


def parse_statement(statement):
    tokens = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+([-\d]+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)", statement)
    layer = None
    points = []
    via = None
    patch = None
    last = [None, None]
    for x, y, ext, rx1, ry1, rx2, ry2, word in tokens:
        if word == "TAPER":
            continue
        if word:
            if layer is None:
                layer = word
            elif via is None:
                via = word
            else:
                raise ValueError("unexpected word %s in routing: %s" % (word, statement))
        elif rx1:
            patch = tuple(int(value) for value in (rx1, ry1, rx2, ry2))
        else:
            if ext:
                raise ValueError("an extension value is not handled: %s" % statement)
            px = last[0] if x == "*" else int(x)
            py = last[1] if y == "*" else int(y)
            last = [px, py]
            points.append((px, py))
    return layer, points, via, patch


def via_on_pins(route, rects):
    # What reaches the pin: a via whose pad touches it, or a wire that touches it and carries nothing
    # else along its length but at its far end (a leaf). Any other wire over the pin stops the cut.
    found = []
    parsed = [(statement,) + parse_statement(statement) for statement in statements(route)]
    for statement, layer, points, via, patch in parsed:
        if patch:
            continue
        touching = [shape for shape in statement_shapes(layer, points, via, WIDTHS)
                    if any(overlaps(shape, rect) for rect in rects)]
        if not touching:
            continue
        if via and len(points) == 1:
            found.append(statement)
            continue
        joints = set()
        for other, other_layer, other_points, other_via, other_patch in parsed:
            if other == statement or other_layer not in (layer, lower(layer)):
                continue
            if other_layer == lower(layer) and not other_via:
                continue
            joints.update(point for point in other_points if on_segment(point, points))
        if joints and (len(joints) > 1 or joints.pop() not in points):
            raise ValueError("a wire to the pin carries more: %s" % statement)
        found.append(statement)
    return found


def upper_pad(statement):
    # A via cut from a pin leaves its upper pad as a patch, so the layer above keeps its shapes and
    # only the cut and the pad on the pin's layer go
    layer, points, via, patch = parse_statement(statement)
    if not via or len(points) != 1:
        return []
    top = "M%d" % (int(layer[1:]) + 1)
    x, y = points[0]
    return ["%s ( %d %d ) RECT ( %d %d %d %d )" % (top, x, y, a, b, c, d) for name, a, b, c, d in VIAS[via] if name == top]


def lower(layer):
    return "M%d" % (int(layer[1:]) - 1) if re.fullmatch(r"M\d+", layer) else None


def on_segment(point, points):
    (x1, y1), (x2, y2) = points
    return min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)


def without(route, dropped):
    kept = [statement for statement in statements(route) if statement not in dropped]
    missing = set(dropped) - set(statements(route))
    if missing:
        sys.exit("a via to remove is not in the net's routing: %s" % missing)
    return join_route(kept)


def join_route(kept):
    if not kept:
        return ""
    return "+ ROUTED " + "\n      NEW ".join(kept) + " "


# SPECIAL WIRING

def special_route(route, widths):
    out = []
    for statement in statements(route):
        layer, points, via, patch = parse_statement(statement)
        width = widths[layer]
        if patch:
            x, y = points[-1]
            left, bottom, right, top = x + patch[0], y + patch[1], x + patch[2], y + patch[3]
            if right - left >= top - bottom:
                span, centre = top - bottom, (bottom + top) // 2
                if (bottom + top) % 2:
                    span += 1
                out.append("%s %d ( %d %d 0 ) ( %d %d 0 )" % (layer, span + (span % 2), left, centre, right, centre))
            else:
                span, centre = right - left, (left + right) // 2
                if (left + right) % 2:
                    span += 1
                out.append("%s %d ( %d %d 0 ) ( %d %d 0 )" % (layer, span + (span % 2), centre, bottom, centre, top))
            if via:
                out.append("%s %d ( %d %d ) %s" % (layer, width, x, y, via))
            continue
        for first, second in zip(points, points[1:]):
            out.append("%s %d ( %d %d %d ) ( %d %d %d )" % (layer, width, first[0], first[1], width // 2,
                                                             second[0], second[1], width // 2))
        if via:
            x, y = points[-1]
            out.append("%s %d ( %d %d ) %s" % (layer, width, x, y, via))
        elif len(points) == 1:
            raise ValueError("a lone point without a via: %s" % statement)
    if not out:
        return ""
    return "+ ROUTED " + "\n      NEW ".join(out)


def layer_widths(tech_lef, dbu):
    widths = {}
    text = open(tech_lef).read()
    for layer in re.finditer(r"^LAYER (\S+)\n(.*?)^END \1", text, re.M | re.S):
        body = layer.group(2)
        if re.search(r"TYPE ROUTING", body):
            width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
            widths[layer.group(1)] = round(float(width.group(1)) * dbu)
    return widths


# VIA SHAPES

def read_vias(tech_lef, def_text, dbu):
    vias = {}
    for via in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1", open(tech_lef).read(), re.M | re.S):
        shapes = []
        layer = None
        for line in via.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer,) + tuple(round(float(value) * dbu) for value in words[1:5]))
        vias[via.group(1)] = shapes
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        for via in re.finditer(r"- (\S+)(.*?);", section.group(1), re.S):
            shapes = [(layer, int(a), int(b), int(c), int(d)) for layer, a, b, c, d in
                      re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", via.group(2))]
            if shapes:
                vias[via.group(1)] = shapes
    return vias


def overlaps(first, second):
    return (first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3]
            and first[2] <= second[4] and second[2] <= first[4])


def statement_shapes(layer, points, via, widths):
    shapes = []
    if via:
        if via not in VIAS:
            raise ValueError("via %s has no shapes" % via)
        x, y = points[-1]
        shapes += [(name, x + a, y + b, x + c, y + d) for name, a, b, c, d in VIAS[via]]
    for first, second in zip(points, points[1:]):
        half = widths[layer] // 2
        shapes.append((layer, min(first[0], second[0]) - half, min(first[1], second[1]) - half,
                       max(first[0], second[0]) + half, max(first[1], second[1]) + half))
    return shapes


VIAS = {}
WIDTHS = {}


# HOLD

def hold(args):
    start = read_def(args.start)
    edited = read_def(args.edited)
    dbu = units(edited["text"])
    places = components(edited["text"])
    macros = read_lef_pins(args.lef)
    widths = layer_widths(args.lef[0], dbu)
    WIDTHS.update(widths)
    VIAS.update(read_vias(args.lef[0], edited["text"], dbu))
    anchors = {}
    if args.anchors:
        for line in open(args.anchors):
            if line.strip() and not line.startswith("#"):
                net_name, inst, pin = line.split()
                anchors[net_name] = [inst, pin]
    plan = {"cut_vias": {}, "cut_pads": {}, "stubs": {}, "new": [], "rerouted": []}
    held = {}
    routed = {}

    for name in edited["order"]:
        net = edited["nets"][name]
        if name not in start["nets"]:
            plan["new"].append(name)
            routed[name] = net["conns"]
            continue
        before = set(start["nets"][name]["conns"])
        after = set(net["conns"])
        lost = sorted(before - after)
        gained = sorted(after - before)
        route = start["nets"][name]["route"]
        if route != net["route"]:
            sys.exit("net %s has other wires in the edited layout than at the start" % name)
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", route))
        if lost and layers <= set(args.reroute_layers.split(",")):
            plan["rerouted"].append(name)
            routed[name] = net["conns"]
            continue
        cuts = []
        for inst, pin in lost:
            if inst == "PIN":
                sys.exit("net %s loses a port" % name)
            found = via_on_pins(route, pin_rects(macros, places[inst], pin, dbu))
            if not found:
                sys.exit("net %s: nothing of it reaches %s/%s, so the cut is not clean" % (name, inst, pin))
            cuts.extend(found)
        if cuts:
            plan["cut_vias"][name] = cuts
            plan["cut_pads"][name] = [pad for cut in cuts for pad in upper_pad(cut)]
        conns = list(net["conns"])
        scratch_route = join_route(statements(without(route, cuts)) + plan["cut_pads"][name]) if cuts else route
        if gained:
            anchor, anchor_via = choose_anchor(name, net["conns"], gained, scratch_route, places, macros, dbu,
                                               anchors.get(name))
            plan["stubs"][name] = {"anchor": list(anchor), "pins": [list(pin) for pin in gained]}
            routed[name + "__eco_stub"] = gained + [anchor]
            conns = [conn for conn in conns if conn not in gained and conn != anchor]
            scratch_route = without(scratch_route, [anchor_via])
        if not (cuts or gained):
            scratch_route = route
        held[name] = (conns, special_route(scratch_route, widths), net["head"])

    write_scratch(edited, held, routed, args.scratch)
    json.dump(plan, open(args.plan, "w"), indent=1)
    print("held %d nets as special, route %d (%d new, %d anew, %d stubs), remove %d statements" % (
        len(held), len(routed), len(plan["new"]), len(plan["rerouted"]), len(plan["stubs"]),
        sum(len(value) for value in plan["cut_vias"].values())))


def choose_anchor(name, conns, gained, route, places, macros, dbu, given=None):
    # The pin of the net nearest the new ones that a lone via reaches, unless one is given
    targets = [places[inst][1:3] for inst, pin in gained]
    best = None
    for inst, pin in conns:
        if (inst, pin) in gained or inst == "PIN":
            continue
        if given and [inst, pin] != given:
            continue
        try:
            found = via_on_pins(route, pin_rects(macros, places[inst], pin, dbu))
        except ValueError:
            continue
        if len(found) != 1 or not parse_statement(found[0])[2]:
            continue
        x, y = places[inst][1:3]
        distance = min(abs(x - tx) + abs(y - ty) for tx, ty in targets)
        if best is None or distance < best[0]:
            best = (distance, (inst, pin), found[0])
    if best is None:
        sys.exit("net %s has no pin that a stub can reach" % name)
    return best[1], best[2]


def conn_text(conns):
    return " ".join("( %s %s )" % conn for conn in conns)


def write_scratch(edited, held, routed, path):
    text = edited["text"]
    special = []
    for name, (conns, route, head) in held.items():
        use = re.search(r"\+ USE (\w+)", head)
        special.append("    - %s %s + USE %s\n      %s ;\n" % (name, conn_text(conns), use.group(1) if use else "SIGNAL", route)
                       if route else "    - %s %s + USE %s ;\n" % (name, conn_text(conns), use.group(1) if use else "SIGNAL"))
    nets = ["    - %s %s + USE SIGNAL ;\n" % (name, conn_text(conns)) for name, conns in routed.items()]
    match = re.search(r"^SPECIALNETS (\d+) ;\n", text, re.M)
    special_end = text.index("\nEND SPECIALNETS", match.end()) + 1
    count = int(match.group(1)) + len(special)
    out = (text[:match.start()] + "SPECIALNETS %d ;\n" % count + text[match.end():special_end] + "".join(special)
           + text[special_end:edited["nets_start"]] + "NETS %d ;\n" % len(nets) + "".join(nets)
           + text[edited["nets_end"] + 1:])
    open(path, "w").write(out)


# SPLICE

def splice(args):
    edited = read_def(args.edited)
    routed = read_def(args.routed)
    plan = json.load(open(args.plan))
    out_nets = []
    for name in edited["order"]:
        net = edited["nets"][name]
        route = net["route"]
        if name in plan["cut_vias"]:
            route = join_route(statements(without(route, plan["cut_vias"][name])) + plan["cut_pads"][name])
        if name in plan["stubs"]:
            stub = routed["nets"][name + "__eco_stub"]["route"]
            if not stub:
                sys.exit("the stub of net %s was not routed" % name)
            route = join_route(statements(route) + statements(stub))
        if name in plan["new"] or name in plan["rerouted"]:
            route = routed["nets"][name]["route"]
            if not route:
                sys.exit("new net %s was not routed" % name)
        body = net["head"].rstrip()
        if route:
            body += "\n      " + route.strip()
        out_nets.append("    - %s%s ;\n" % (name, body))
    text = edited["text"]
    out = text[:edited["nets_start"]] + "NETS %d ;\n" % len(out_nets) + "".join(out_nets) + text[edited["nets_end"] + 1:]
    open(args.out, "w").write(out)
    print("spliced %d nets: %d cut, %d tapped, %d new" % (len(out_nets), len(plan["cut_vias"]), len(plan["stubs"]), len(plan["new"])))


# CHECK
# The scratch route must leave no violation. On the whole layout the only findings allowed are the
# dead ends of the cut nets, whose wires stay behind a removed via on purpose.

def violations(path):
    text = open(path).read()
    found = re.findall(r"violation type: (\S+)\s+srcs: (.*?)\n\s+bbox = (.*?)\n", text)
    if text.count("violation type:") != len(found):
        sys.exit("%s has lines that were not read" % path)
    return found


def check(args):
    plan = json.load(open(args.plan))
    scratch = violations(args.scratch_report)
    layout = violations(args.layout_report)
    cut = set(plan["cut_vias"])
    wrong = [entry for entry in layout
             if entry[0] != "DeadEnd" or set(re.findall(r"net:(\S+)", entry[1])) - cut]
    ends = {}
    for kind, sources, box in layout:
        if kind == "DeadEnd":
            for net in re.findall(r"net:(\S+)", sources):
                ends[net] = ends.get(net, 0) + 1
    print("scratch route: %d violations" % len(scratch))
    print("whole layout: %d findings, %d of them dead ends of cut nets (%s)" % (
        len(layout), len(layout) - len(wrong), ", ".join("%s %d" % item for item in sorted(ends.items()))))
    for kind, sources, box in scratch + wrong:
        print("FAIL %s %s %s" % (kind, sources, box))
    if scratch or wrong:
        sys.exit(1)


parser = argparse.ArgumentParser()
steps = parser.add_subparsers(dest="step", required=True)
step = steps.add_parser("hold")
step.add_argument("--start", required=True)
step.add_argument("--edited", required=True)
step.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cell LEFs")
step.add_argument("--scratch", required=True)
step.add_argument("--anchors", help="net, instance and pin of stub anchors chosen by hand")
step.add_argument("--reroute-layers", default="M1,M2,M3", help="a net that loses pins and has wire on these layers only is routed anew")
step.add_argument("--plan", required=True)
step = steps.add_parser("splice")
step.add_argument("--edited", required=True)
step.add_argument("--routed", required=True)
step.add_argument("--plan", required=True)
step.add_argument("--out", required=True)
step = steps.add_parser("check")
step.add_argument("--scratch-report", required=True)
step.add_argument("--layout-report", required=True)
step.add_argument("--plan", required=True)
args = parser.parse_args()
{"hold": hold, "splice": splice, "check": check}[args.step](args)
