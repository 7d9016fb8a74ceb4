#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

# Leakage at TT by threshold class: every placed cell of a DEF takes the state-independent leakage of
# its Liberty cell (the VDD leakage group without a condition), from the first TT library of each
# cell group and threshold, as the flow loads them.
GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
CLASSES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
UNITS = {"1pW": 1e-12, "1nW": 1e-9, "1uW": 1e-6, "1mW": 1e-3}


def read_leakage(path):
    opener = gzip.open if path.endswith(".gz") else open
    text = opener(path, "rt").read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?(\w+)"?', text)
    if not unit or unit.group(1) not in UNITS:
        sys.exit("%s: no leakage unit" % path)
    scale = UNITS[unit.group(1)]
    leakage = {}
    for match in re.finditer(r"\n  cell \((\S+)\) \{(.*?)\n  \}", text, re.S):
        name, body = match.groups()
        value = None
        for group in re.findall(r"leakage_power \(\) \{(.*?)\}", body, re.S):
            if "when" in group or "VDD" not in group:
                continue
            value = float(re.search(r"value\s*:\s*([-0-9.eE]+)", group).group(1)) * scale
        if value is None:
            sys.exit("%s: cell %s has no unconditional leakage" % (path, name))
        leakage[name] = value
    return leakage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()
    leakage = {}
    for vt in CLASSES.values():
        for group in GROUPS:
            found = sorted(glob.glob("%s/lib/NLDM/asap7sc7p5t_%s_%s_TT_nldm_*.lib*" % (args.platform, group, vt)))
            if not found:
                sys.exit("no %s %s TT library" % (group, vt))
            leakage.update(read_leakage(found[0]))
    text = open(args.layout).read()
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    count = defaultdict(int)
    total = defaultdict(float)
    slvt_units = defaultdict(int)
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", section, re.M):
        flavour = re.search(r"_ASAP7_75t_(SL|R|L)$", master)
        if not flavour:
            continue
        if re.match(r"(TAPCELL|FILLER|DECAP)", master):
            continue
        if master not in leakage:
            sys.exit("no TT leakage for %s" % master)
        vt = CLASSES[flavour.group(1)]
        count[vt] += 1
        if vt == "SLVT":
            path = name.replace("\\", "").split(".")
            slvt_units[path[0] if len(path) > 1 else "(top: buffers, clock tree, hold)"] += 1
        total[vt] += leakage[master]
    print("%-6s %8s %12s" % ("class", "cells", "leakage_uW"))
    for vt in CLASSES.values():
        print("%-6s %8d %12.2f" % (vt, count[vt], total[vt] * 1e6))
    print("%-6s %8d %12.2f" % ("all", sum(count.values()), sum(total.values()) * 1e6))
    for unit in sorted(slvt_units, key=slvt_units.get, reverse=True):
        print("SLVT in %-40s %6d" % (unit, slvt_units[unit]))
    print("TT Liberty, unconditional VDD leakage; fill, decap and tap cells and the SRAMs left out; %s" % args.layout)


if __name__ == "__main__":
    main()
