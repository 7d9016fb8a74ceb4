#!/usr/bin/env python3
import argparse
import re
import sys


class CaseError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("target", help="the spare instance to change, or the clock of the register to move")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--list", dest="spare_list", required=True)
    parser.add_argument("--out", required=True, help="path stem for the bad .def and .tsv")
    parser.add_argument("--pin", default="A")
    return parser.parse_args()


# LAYOUT TEXT
def replace_once(text, old, new):
    count = text.count(old)
    if count != 1:
        raise CaseError(f"'{old.strip()}' occurs {count} times")
    return text.replace(old, new)


def nets_section(text):
    start = re.search(r"^NETS \d+ ;$", text, re.M)
    end = re.search(r"^END NETS$", text, re.M)
    if not start or not end:
        raise CaseError("no NETS section")
    return start.end(), end.start()


def net_of(text, inst, pin):
    begin, end = nets_section(text)
    connection = f" ( {inst} {pin} )"
    at = text.find(connection, begin, end)
    if at < 0:
        raise CaseError(f"{inst}/{pin} is on no net")
    start = text.rfind("\n    - ", begin, at) + 1
    return text[start:].split()[1]


def first_design_net(text):
    begin, end = nets_section(text)
    for match in re.finditer(r"^    - (\S+) \( (\S+) \S+ \)", text[begin:end], re.M):
        if not match.group(1).startswith("spare_") and match.group(2) != "PIN":
            return match.group(1)
    raise CaseError("no design net")


def add_to_net(text, net, inst, pin):
    return replace_once(text, f"\n    - {net} (", f"\n    - {net} ( {inst} {pin} ) (")


def remove_from_nets(text, inst, pin):
    return replace_once(text, f" ( {inst} {pin} )", "")


def component(text, inst):
    match = re.search(rf"^    - {re.escape(inst)} (\S+) (.*)\+ (PLACED|FIXED) \( (\d+) (\d+) \) (\S+) ;$", text, re.M)
    if not match:
        raise CaseError(f"no placed component {inst}")
    return match


def place(text, inst, x, y):
    match = component(text, inst)
    line = f"    - {inst} {match.group(1)} {match.group(2)}+ {match.group(3)} ( {x} {y} ) {match.group(6)} ;"
    return text[:match.start()] + line + text[match.end():]


def relist(rows, inst, x, y, units):
    fields_of = [row.split("\t") for row in rows]
    hits = [index for index, fields in enumerate(fields_of) if fields[0] == inst]
    if len(hits) != 1:
        raise CaseError(f"{inst} is listed {len(hits)} times")
    fields = fields_of[hits[0]]
    fields[4], fields[5] = f"{x / units:.3f}", f"{y / units:.3f}"
    rows[hits[0]] = "\t".join(fields)


def units_of(text):
    return int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M).group(1))


# CASES
def tie_off(text, rows, inst, pin):
    text = remove_from_nets(text, inst, pin)
    return add_to_net(text, first_design_net(text), inst, pin), rows


def tie_overload(text, rows, inst, pin):
    own = net_of(text, inst, pin)
    prefix = re.match(r"(spare_c\d+_)", inst).group(1)
    begin, end = nets_section(text)
    others = [name for name in re.findall(rf"^    - ({prefix}tie_net_\d+) ", text[begin:end], re.M) if name != own]
    if not others:
        raise CaseError(f"no other tie net beside {own}")
    text = remove_from_nets(text, inst, pin)
    return add_to_net(text, others[0], inst, pin), rows


def retie(text, rows, inst, pin):
    # A wired input of a used spare back on the least loaded tie net of its cluster
    prefix = re.match(r"(spare_c\d+_)", inst).group(1)
    begin, end = nets_section(text)
    ties = [(body.count("("), name) for name, body in
            re.findall(rf"^    - ({prefix}tie_net_\d+) ([^;+]*)", text[begin:end], re.M)]
    if not ties:
        raise CaseError(f"no tie net of {prefix[:-1]}")
    if net_of(text, inst, pin) in [name for count, name in ties]:
        raise CaseError(f"{inst}/{pin} is already tied")
    text = remove_from_nets(text, inst, pin)
    return add_to_net(text, min(ties)[1], inst, pin), rows


def open_output(text, rows, inst, pin):
    return remove_from_nets(text, inst, pin), rows


def output_load(text, rows, inst, pin):
    return add_to_net(text, first_design_net(text), inst, pin), rows


def short(text, rows, inst, pin):
    match = component(text, inst)
    text = text[:match.start()] + text[match.end() + 1:]
    count = int(re.search(r"^COMPONENTS (\d+) ;$", text, re.M).group(1))
    text = replace_once(text, f"\nCOMPONENTS {count} ;", f"\nCOMPONENTS {count - 1} ;")
    begin, end = nets_section(text)
    for connection in re.findall(rf" \( {re.escape(inst)} \S+ \)", text[begin:end]):
        text = replace_once(text, connection, "")
    kept = [row for row in rows if row.split("\t")[0] != inst]
    if len(kept) != len(rows) - 1:
        raise CaseError(f"{inst} is not listed once")
    return text, kept


def shift(text, rows, inst, pin):
    step = int(re.search(r"^ROW \S+ \S+ \d+ \d+ \S+ DO \d+ BY 1 STEP (\d+) 0 ;$", text, re.M).group(1))
    match = component(text, inst)
    return place(text, inst, int(match.group(4)) + step, int(match.group(5))), rows


def unfixed(text, rows, inst, pin):
    match = component(text, inst)
    line = match.group(0).replace("+ FIXED (", "+ PLACED (")
    return text[:match.start()] + line + text[match.end():], rows


def garbled(text, rows, inst, pin):
    match = component(text, inst)
    line = match.group(0).replace(f"( {match.group(4)} {match.group(5)} )", f"( {match.group(4)} )")
    return text[:match.start()] + line + text[match.end():], rows


def resized(text, rows, inst, pin):
    match = component(text, inst)
    if "x1_" not in match.group(1):
        raise CaseError(f"{inst} is no X1 cell")
    line = match.group(0).replace(f" {match.group(1)} ", f" {match.group(1).replace('x1_', 'x2_')} ", 1)
    return text[:match.start()] + line + text[match.end():], rows


def unlisted(text, rows, inst, pin):
    kept = [row for row in rows if row.split("\t")[0] != inst]
    if len(kept) != len(rows) - 1:
        raise CaseError(f"{inst} is not listed once")
    return text, kept


def wrong_clock(text, rows, inst, pin):
    # The whole cluster is listed on the other clock
    fields_of = [row.split("\t") for row in rows]
    own = [fields for fields in fields_of if fields[0] == inst]
    if len(own) != 1:
        raise CaseError(f"{inst} is not listed once")
    cluster, clock = own[0][2], own[0][3]
    others = sorted({fields[3] for fields in fields_of[1:]} - {clock})
    if not others:
        raise CaseError("the list gives one clock")
    for fields in fields_of[1:]:
        if fields[2] == cluster:
            fields[3] = others[0]
    return text, ["\t".join(fields) for fields in fields_of]


def gated_clock(text, rows, inst, pin):
    gate = re.search(r"^    - ((?!spare_)\S+) ICG\S+ .*;$", text, re.M)
    if not gate:
        raise CaseError("no clock gate in the layout")
    leaf = net_of(text, gate.group(1), "GCLK")
    text = remove_from_nets(text, inst, "CLK")
    return add_to_net(text, leaf, inst, "CLK"), rows


def halo(text, rows, inst, pin):
    # A micron left of the first SRAM, inside its halo
    units = units_of(text)
    macro = re.search(r"^    - \S+ fakeram\S+ \+ FIXED \( (\d+) (\d+) \) \S+ ;$", text, re.M)
    if not macro or int(macro.group(1)) < 5 * units:
        raise CaseError("no SRAM clear of the west edge")
    x, y = int(macro.group(1)) - units, int(macro.group(2)) + 10 * units
    text = place(text, inst, x, y)
    relist(rows, inst, x, y, units)
    return text, rows


def far_register(text, rows, clock, pin):
    # A register of one clock is moved onto the spare flop of another clock's cluster that lies
    # farthest from the clusters of its own
    begin, end = nets_section(text)
    net = re.search(rf"^    - {re.escape(clock)} \( PIN {re.escape(clock)} \)([^;]*);", text[begin:end], re.M)
    if not net:
        raise CaseError(f"no net {clock} with its port")
    register = None
    for inst in re.findall(r"\( (\S+) CLK \)", net.group(1)):
        if not inst.startswith("spare_") and re.search(rf"^    - {re.escape(inst)} SDFH", text, re.M):
            register = inst
            break
    if register is None:
        raise CaseError(f"no register on the net {clock}")
    flops = {}
    for row in rows[1:]:
        name, cell, cluster, row_clock, x, y = row.split("\t")
        if cell.startswith("SDFH"):
            flops.setdefault(row_clock, []).append((float(x), float(y)))
    own = flops.get(clock)
    if not own:
        raise CaseError(f"no spare flop on {clock}")
    candidates = [point for other, points in flops.items() if other != clock for point in points]
    if not candidates:
        raise CaseError("no spare flop on another clock")
    target = max(candidates, key=lambda point: min(abs(point[0] - x) + abs(point[1] - y) for x, y in own))
    units = units_of(text)
    print(f"{register} moved to ({target[0]:.3f}, {target[1]:.3f})")
    return place(text, register, round(target[0] * units), round(target[1] * units)), rows


CASES = {"tie_off": tie_off, "tie_overload": tie_overload, "output_load": output_load, "short": short,
         "shift": shift, "unfixed": unfixed, "garbled": garbled, "gated_clock": gated_clock, "halo": halo,
         "far_register": far_register, "resized": resized, "unlisted": unlisted, "wrong_clock": wrong_clock,
         "retie": retie, "open_output": open_output}


def main():
    arguments = parse_arguments()
    with open(arguments.def_file) as source:
        text = source.read()
    with open(arguments.spare_list) as source:
        rows = source.read().splitlines()
    try:
        text, rows = CASES[arguments.case](text, rows, arguments.target, arguments.pin)
    except (CaseError, AttributeError, ValueError) as error:
        print(f"no {arguments.case} case: {error}")
        return 1
    with open(arguments.out + ".def", "w") as out:
        out.write(text)
    with open(arguments.out + ".tsv", "w") as out:
        out.write("\n".join(rows) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
