#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def fail(message):
    print(f"FAIL scan_chains {message}")
    sys.exit(1)


def plain(name):
    return name.strip().replace("\\", "").replace(" ", "")


# NETLIST
def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", path.read_text())
    instances = {}
    loads = collections.defaultdict(list)
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        master, name, body = match.groups()
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        instances[plain(name)] = (master, pins)
        for pin, net in pins.items():
            loads[net].append((plain(name), pin))
    return instances, loads


def kind_of(master):
    if master.startswith("SDFH"):
        return "flop"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith("INV"):
        return "inverter"
    return None


def endpoints(net, instances, loads, scan_outs):
    # Every scan input pin and scan output port behind this net, through buffers and inverters
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in scan_outs:
            found.append(("port", net, inversions))
        for name, pin in loads[net]:
            master, pins = instances[name]
            kind = kind_of(master)
            if kind == "flop" and pin == "SI":
                found.append(("flop", name, inversions))
            elif kind in ("buffer", "inverter") and pin == "A" and "Y" in pins:
                pending.append((pins["Y"], inversions + (kind == "inverter")))
    return found


def trace(chain, instances, loads, scan_outs):
    net = f"dft_scan_in[{chain}]"
    if net not in loads:
        fail(f"chain {chain}: {net} drives nothing in the netlist")
    flops = []
    inversions = 0
    visited = set()
    while True:
        found = endpoints(net, instances, loads, scan_outs)
        if len(found) != 1:
            where = flops[-1] if flops else net
            fail(f"chain {chain}: after {where} the chain reaches {len(found)} scan inputs or outputs, not 1")
        kind, name, path_inversions = found[0]
        inversions += path_inversions
        if kind == "port":
            if name != f"dft_scan_out[{chain}]":
                fail(f"chain {chain}: ends at {name}")
            return flops, inversions
        if name in visited:
            fail(f"chain {chain}: loops back to {name}")
        visited.add(name)
        flops.append(name)
        inversions += 1
        net = instances[name][1].get("QN")
        if net is None:
            fail(f"chain {chain}: {name} has no QN connection")


# CHAIN REPORT
def read_report(path):
    chains = collections.defaultdict(list)
    clocks = {}
    header = None
    with path.open() as report:
        for number, line in enumerate(report, start=1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                if header != ["chain", "position", "clock", "instance"]:
                    fail(f"{path}: unexpected header {header}")
                continue
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path}:{number}: unparsed line")
            chain, position = int(fields[0]), int(fields[1])
            if position != len(chains[chain]):
                fail(f"{path}:{number}: chain {chain} position {position} out of order")
            clocks.setdefault(chain, fields[2])
            if clocks[chain] != fields[2]:
                fail(f"{path}:{number}: chain {chain} mixes {clocks[chain]} and {fields[2]}")
            chains[chain].append(plain(fields[3]))
    return chains, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--report", required=True, type=pathlib.Path)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    for path in (args.netlist, args.report):
        if not path.is_file():
            fail(f"{path} is missing")

    instances, loads = read_netlist(args.netlist)
    chains, clocks = read_report(args.report)
    if sorted(chains) != list(range(args.chains)):
        fail(f"the report lists chains {sorted(chains)}, not 0 to {args.chains - 1}")

    scan_outs = {f"dft_scan_out[{chain}]" for chain in range(args.chains)}
    lengths = []
    inverts = []
    for chain in range(args.chains):
        flops, inversions = trace(chain, instances, loads, scan_outs)
        listed = chains[chain]
        if len(flops) != len(listed):
            fail(f"chain {chain}: {len(flops)} flops in the netlist, {len(listed)} in the report")
        for position, (found, expected) in enumerate(zip(flops, listed)):
            if found != expected:
                fail(f"chain {chain} position {position}: {found} in the netlist, {expected} in the report")
        lengths.append(len(flops))
        inverts.append(inversions % 2)
        print(f"scan_chains: chain {chain} {len(flops)} flops on {clocks[chain]}, "
              f"{inversions} inversions, {'inverting' if inversions % 2 else 'not inverting'}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(
        f"// Generated by tests/scan_sim/scan_chains.py from {args.netlist} and {args.report}\n"
        f"localparam int CHAINS = {args.chains};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(map(str, inverts))}}};\n"
        f"localparam int LONGEST_CHAIN = {max(lengths)};\n")
    print(f"scan_chains: {len(instances)} instances read, chains agree with the report, {args.out} written")


if __name__ == "__main__":
    main()
