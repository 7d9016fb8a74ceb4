#!/usr/bin/env python3
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("source", help="design description of the function that the grade builds")
parser.add_argument("--clock", action="append", required=True, metavar="PORT=PS", help="a clock's period and target in ps")
parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
parser.add_argument("--bench", metavar="COPY", help="a patched copy of the bench folder, whose files replace the bench's")
args = parser.parse_args()

design = json.load(open(args.source))
periods = dict(entry.split("=") for entry in args.clock)
for clock in design["clocks"]:
    period = float(periods.pop(clock["port"])) / 1000
    clock["period_ns"] = period
    clock["target_ns"] = period
if periods:
    parser.error("the design has no clock %s" % " ".join(periods))
design["flow"]["sdc"] = [args.sdc]

# Bench files and the model come from the copy, which must hold each of them
if args.bench:
    def moved(path):
        candidate = os.path.join(args.bench, path)
        if not os.path.isfile(candidate):
            parser.error("the bench copy %s lacks %s" % (args.bench, path))
        return candidate

    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])

print(json.dumps(design, indent=2))
