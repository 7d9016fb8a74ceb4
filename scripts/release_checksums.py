#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys

# The files of each release layout that a rebuild must give byte for byte, with the stamp of the
# stage that made them; the stamp's last line holds the thread count and the tool versions.
RELEASES = [
    ("release_1_2", "synth.stamp", ["synth/saluzzo_icp.v"]),
    ("release_1_2", "final.stamp", ["pnr/7_final.def", "pnr/7_final.v", "views/saluzzo_icp.func.sdc", "views/saluzzo_icp.shift.sdc"]),
    ("release_1_3", "eco_final.stamp", ["gate_counters/pnr/7_final.def", "gate_counters/pnr/7_final.v",
                                        "gate_counters/views/saluzzo_icp.func.sdc", "gate_counters/views/saluzzo_icp.shift.sdc"]),
]


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def rows_of(build):
    rows = []
    for release, stamp, files in RELEASES:
        stamp_path = os.path.join(build, "stamps", stamp)
        if not os.path.isfile(stamp_path):
            sys.exit("FAIL missing stamp %s" % stamp_path)
        built_with = open(stamp_path).read().rstrip("\n").split("\n")[-1]
        rows.append((release, "stamps/" + stamp, built_with))
        for name in files:
            path = os.path.join(build, name)
            if not os.path.isfile(path):
                sys.exit("FAIL missing file %s" % path)
            rows.append((release, name, digest(path)))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--write", action="store_true", help="write the table from the build instead of comparing")
    parser.add_argument("--source", default="", help="what built the layouts, for the table's first line when written")
    parser.add_argument("--report", help="also write the build's rows here when comparing")
    args = parser.parse_args()
    rows = rows_of(args.build)
    lines = ["\t".join(row) for row in rows]
    if args.write:
        with open(args.table, "w") as table:
            table.write("# Release layouts by sha256, with the thread count and tool versions of the stage that made them.\n")
            table.write("# Written by scripts/release_checksums.py --write from %s; make release-checksums compares.\n" % args.source)
            table.write("\n".join(lines) + "\n")
        print("wrote %d rows to %s" % (len(lines), args.table))
        return
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    if not os.path.isfile(args.table):
        sys.exit("FAIL missing table %s" % args.table)
    expected = [line for line in open(args.table).read().split("\n") if line and not line.startswith("#")]
    expected_keys = {tuple(line.split("\t")[:2]): line for line in expected}
    failed = 0
    for line in lines:
        key = tuple(line.split("\t")[:2])
        if key not in expected_keys:
            print("FAIL %s %s is not in the table" % key)
            failed += 1
        elif expected_keys[key] != line:
            print("FAIL %s %s differs: table %s, build %s" % (key + (expected_keys[key].split("\t", 2)[2], line.split("\t", 2)[2])))
            failed += 1
        else:
            print("same %s %s" % key)
    for key in expected_keys:
        if key not in {tuple(line.split("\t")[:2]) for line in lines}:
            print("FAIL %s %s of the table was not compared" % key)
            failed += 1
    if failed:
        print("FAIL %d of %d rows differ from %s" % (failed, len(expected_keys), args.table))
        sys.exit(1)
    print("release layouts: %d rows as in %s" % (len(lines), args.table))


if __name__ == "__main__":
    main()
