#!/usr/bin/env python3
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("source", help="design description of the function that the grade builds")
parser.add_argument("--clock", action="append", required=True, metavar="PORT=PS", help="a clock's period and target in ps")
parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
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
print(json.dumps(design, indent=2))
