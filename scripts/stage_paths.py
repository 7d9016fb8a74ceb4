#!/usr/bin/env python3
"""Break each stage's worst routed path into logic, wire and clock arrivals."""
import json
import sys


def breakdown(check):
    source = check["source_path"]
    start = source[0]
    launch = start["arrival"]
    logic = 0.0
    wire = 0.0
    levels = 0
    previous = launch
    for index, point in enumerate(source[1:], start=1):
        step = point["arrival"] - previous
        # A point that carries its net's capacitance drives that net
        if "capacitance" in point:
            logic += step
            levels += 1
        else:
            wire += step
        previous = point["arrival"]
    capture = check["target_clock_path"][-1]["arrival"] if check["target_clock_path"] else None
    from_port = "/" not in start["pin"]
    launch_clock = None if from_port else check["source_clock_path"][-1]["arrival"]
    return {
        "start": check["startpoint"],
        "end": check["endpoint"],
        "launch": launch_clock,
        "port_arrival": launch if from_port else None,
        "clock_to_output": 0.0 if from_port else launch - launch_clock,
        "capture": capture,
        "logic": logic,
        "wire": wire,
        "levels": levels,
        "setup": check["margin"],
        "crpr": check.get("crpr", 0.0),
        "slack": check["slack"],
    }


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: stage_paths.py STAGE_PATHS.json")
    with open(sys.argv[1]) as handle:
        stages = json.load(handle)
    if not stages:
        sys.exit("FAIL no stage paths in " + sys.argv[1])
    ps = 1e12
    header = f"{'stage':6} {'launch':>7} {'capture':>7} {'cap-lau':>7} {'clk-q':>6} {'logic':>7} {'wire':>6} {'levels':>6} {'setup':>6} {'crpr':>5} {'slack':>7}  start -> end"
    print("times in ps at SS; launch and capture are clock arrivals at the register pins;")
    print("an input port's launch is its arrival, the budget counted from the mean clock arrival;")
    print("logic is cell delay after the launching register's output, levels count its cells")
    print(header)
    for name in sorted(stages, key=lambda key: int(key[1:])):
        checks = stages[name].get("checks", [])
        if len(checks) != 1:
            sys.exit(f"FAIL {name} has {len(checks)} paths, expected one")
        row = breakdown(checks[0])
        if row["port_arrival"] is not None:
            launch = row["port_arrival"]
            difference = "port"
        else:
            launch = row["launch"]
            difference = f"{(row['capture'] - launch) * ps:7.1f}"
        print(f"{name:6} {launch * ps:7.1f} {row['capture'] * ps:7.1f} {difference:>7} {row['clock_to_output'] * ps:6.1f} {row['logic'] * ps:7.1f} "
              f"{row['wire'] * ps:6.1f} {row['levels']:6d} {row['setup'] * ps:6.1f} {row['crpr'] * ps:5.1f} {row['slack'] * ps:7.1f}  "
              f"{row['start']} -> {row['end']}")


if __name__ == "__main__":
    main()
