#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(2)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="saluzzo_icp")
    parser.add_argument("--lef", required=True, help="cell LEF that defines the site")
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("--cell", default="*_ASAP7_75t_*", help="masters that may be moved (glob)")
    parser.add_argument("--index", type=int, help="which of the matching instances, in row order (default: the middle one)")
    return parser.parse_args()


def site_width(path, site):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    match = re.search(r"^SITE\s+%s\b.*?^\s*SIZE\s+([\d.]+)\s+BY" % re.escape(site), open(path).read(), re.M | re.S)
    if not match:
        fail(f"{path} defines no site {site}")
    return float(match.group(1))


def main():
    arguments = parse_arguments()
    width = site_width(arguments.lef, arguments.site)
    if not os.path.isfile(arguments.source):
        fail(f"missing file {arguments.source}")
    layout = db.Layout()
    layout.read(arguments.source)
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"{arguments.source} has no cell {arguments.top}")

    candidates = [instance for instance in top.each_inst()
                  if not instance.is_regular_array() and fnmatch.fnmatch(instance.cell.name, arguments.cell)]
    if not candidates:
        fail(f"no instance of {arguments.cell} in {arguments.top}")
    candidates.sort(key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x, instance.cell.name))
    index = len(candidates) // 2 if arguments.index is None else arguments.index
    if not 0 <= index < len(candidates):
        fail(f"index {index} outside the {len(candidates)} instances of {arguments.cell}")
    instance = candidates[index]

    # One site east, in database units
    step = int(round(width / layout.dbu))
    before = instance.dcplx_trans
    instance.transform(db.Trans(step, 0))
    layout.write(arguments.out)
    print(f"moved {instance.cell.name} at {before.disp} by {width} um ({step} database units) east, "
          f"instance {index} of {len(candidates)}")


if __name__ == "__main__":
    main()
