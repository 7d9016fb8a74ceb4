#!/usr/bin/env python3
import argparse
import re
import sys

from spare_cases import CaseError, add_to_net, net_of, nets_section, remove_from_nets


# The flop's scan input is left open and the next scan input on its output net moves to the net
# that fed it, so the chain still ends at its port, one flop short
def unchain(text, flop):
    feed = net_of(text, flop, "SI")
    output = net_of(text, flop, "QN")
    begin, end = nets_section(text)
    body = re.search(rf"^    - {re.escape(output)} ([^;+]*)", text[begin:end], re.M)
    following = re.findall(r"\( (\S+) SI \)", body.group(1)) if body else []
    if len(following) != 1:
        raise CaseError(f"{flop}/QN drives {len(following)} scan inputs directly, not 1")
    text = remove_from_nets(text, flop, "SI")
    text = remove_from_nets(text, following[0], "SI")
    print(f"{flop} taken off its chain, {following[0]}/SI moved to {feed}")
    return add_to_net(text, feed, following[0], "SI")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flop")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    with open(arguments.def_file) as source:
        text = source.read()
    try:
        text = unchain(text, arguments.flop)
    except CaseError as error:
        print(f"no unchain case: {error}")
        return 1
    with open(arguments.out, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
