#!/usr/bin/env python3
import argparse
import sys

HEADER = ["chain", "position", "clock", "instance"]


class TableError(Exception):
    pass


def read_rows(path, header):
    rows = []
    with open(path) as source:
        lines = [line.rstrip("\n") for line in source if not line.startswith("#")]
    if not lines or lines[0].split("\t") != header:
        raise TableError(f"{path}: no header {', '.join(header)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise TableError(f"{path}:{number}: unreadable row {line}")
        rows.append(fields)
    if not rows:
        raise TableError(f"{path}: no rows")
    return rows


def read_chains(path):
    chains = {}
    for chain, position, clock, instance in read_rows(path, HEADER):
        if not chain.isdigit() or not position.isdigit():
            raise TableError(f"{path}: unreadable chain or position in {chain} {position} {instance}")
        flops = chains.setdefault(int(chain), [])
        if int(position) != len(flops):
            raise TableError(f"{path}: chain {chain} position {position} out of order")
        flops.append((clock, instance))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="the chain table of the layout before the change")
    parser.add_argument("--insertions", required=True, help="chain, after, instance: each new flop and its predecessor")
    arguments = parser.parse_args()

    try:
        chains = read_chains(arguments.chains)
        insertions = read_rows(arguments.insertions, ["chain", "after", "instance"])
        chained = {instance for flops in chains.values() for clock, instance in flops}
        for chain, after, instance in insertions:
            if not chain.isdigit() or int(chain) not in chains:
                raise TableError(f"{arguments.insertions}: no chain {chain} in {arguments.chains}")
            if instance in chained:
                raise TableError(f"{instance} is already on a chain")
            flops = chains[int(chain)]
            found = [index for index, (clock, name) in enumerate(flops) if name == after]
            if len(found) != 1:
                raise TableError(f"chain {chain} holds {after} {len(found)} times, not once")
            clock = flops[found[0]][0]
            flops.insert(found[0] + 1, (clock, instance))
            chained.add(instance)
    except (OSError, TableError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    # No comment line, since the scan hop and hold buffer scripts take the header from the first line
    print("\t".join(HEADER))
    for chain in sorted(chains):
        for position, (clock, instance) in enumerate(chains[chain]):
            print(f"{chain}\t{position}\t{clock}\t{instance}")
    for chain, after, instance in insertions:
        print(f"chain {chain}: {instance} after {after}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
