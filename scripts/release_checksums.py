#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys

# The files of each release layout that a rebuild must give byte for byte, with the stamp of the
# stage that made them; the stamp's last line holds the thread count and the tool versions. Release
# 1.5's final DEF holds its fill, and its spare list is the hand-off view of the spare cells. Release
# 1.6 adds its own spare list, with the used spares marked, and its mask change list. From release
# 1.7 on, the build folder holds one release, so a comparison names the releases that it checks.
RELEASES = [
    ("release_1_2", "synth.stamp", ["synth/saluzzo_icp.v"]),
    ("release_1_2", "final.stamp", ["pnr/7_final.def", "pnr/7_final.v", "views/saluzzo_icp.func.sdc", "views/saluzzo_icp.shift.sdc"]),
    ("release_1_3", "eco_final.stamp", ["gate_counters/pnr/7_final.def", "gate_counters/pnr/7_final.v",
                                        "gate_counters/views/saluzzo_icp.func.sdc", "gate_counters/views/saluzzo_icp.shift.sdc"]),
    ("release_1_4", "fast/stamps/synth.stamp", ["fast/synth/saluzzo_icp.v"]),
    ("release_1_4", "fast/stamps/final.stamp", ["fast/pnr/7_final.def", "fast/pnr/7_final.v",
                                                "fast/views/saluzzo_icp.func.sdc", "fast/views/saluzzo_icp.shift.sdc"]),
    ("release_1_5", "spares/stamps/synth.stamp", ["spares/synth/saluzzo_icp.v"]),
    ("release_1_5", "spares/stamps/final.stamp", ["spares/pnr/7_final.def", "spares/pnr/7_final.v",
                                                  "spares/views/saluzzo_icp.func.sdc", "spares/views/saluzzo_icp.shift.sdc",
                                                  "spares/views/saluzzo_icp_spares.tsv"]),
    ("release_1_6", "sat_synth.stamp", ["saturation_flag/synth/saluzzo_icp.v"]),
    ("release_1_6", "sat_final.stamp", ["saturation_flag/pnr/7_final.def", "saturation_flag/pnr/7_final.v",
                                        "saturation_flag/views/saluzzo_icp.func.sdc", "saturation_flag/views/saluzzo_icp.shift.sdc",
                                        "saturation_flag/views/saluzzo_icp_spares.tsv",
                                        "saturation_flag/views/saluzzo_icp_mask_changes.tsv"]),
    ("release_1_7", "synth.stamp", ["synth/saluzzo_icp.v"]),
    ("release_1_7", "final.stamp", ["pnr/7_final.def", "pnr/7_final.v", "views/saluzzo_icp.func.sdc", "views/saluzzo_icp.shift.sdc",
                                    "views/saluzzo_icp_spares.tsv"]),
]


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def stamp_path(build, stamp):
    return os.path.join(build, stamp if "/" in stamp else os.path.join("stamps", stamp))


def rows_of(build, releases):
    rows = []
    for release, stamp, files in RELEASES:
        if release not in releases:
            continue
        path = stamp_path(build, stamp)
        if not os.path.isfile(path):
            sys.exit("FAIL missing stamp %s" % path)
        built_with = open(path).read().rstrip("\n").split("\n")[-1]
        rows.append((release, stamp if "/" in stamp else "stamps/" + stamp, built_with))
        for name in files:
            path = os.path.join(build, name)
            if not os.path.isfile(path):
                sys.exit("FAIL missing file %s" % path)
            rows.append((release, name, digest(path)))
    return rows


def read_table(path):
    if not os.path.isfile(path):
        sys.exit("FAIL missing table %s" % path)
    return [line for line in open(path).read().split("\n") if line and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--write", action="store_true", help="write the rows of --releases from the build into the table")
    parser.add_argument("--releases", help="comma-separated releases to write or compare (default: all)")
    parser.add_argument("--source", default="", help="what built the layouts, for the table's comment when written")
    parser.add_argument("--report", help="also write the build's rows here when comparing")
    args = parser.parse_args()
    known = sorted({release for release, _, _ in RELEASES})
    if args.write:
        releases = args.releases.split(",") if args.releases else known
        unknown = [release for release in releases if release not in known]
        if unknown:
            sys.exit("FAIL unknown release %s" % ", ".join(unknown))
        kept = []
        comments = []
        if os.path.isfile(args.table):
            kept = [line for line in read_table(args.table) if line.split("\t")[0] not in releases]
            comments = [line for line in open(args.table).read().split("\n") if line.startswith("#")]
        if not comments:
            comments = ["# Release layouts by sha256, with the thread count and tool versions of the stage that made them."]
        comments.append("# %s: written by scripts/release_checksums.py --write from %s; make release-checksums compares."
                        % (", ".join(releases), args.source))
        lines = kept + ["\t".join(row) for row in rows_of(args.build, releases)]
        order = {release: index for index, release in enumerate(known)}
        lines.sort(key=lambda line: order[line.split("\t")[0]])
        with open(args.table, "w") as table:
            table.write("\n".join(comments + lines) + "\n")
        print("wrote %d rows to %s" % (len(lines), args.table))
        return

    # Every release that the table holds, or each one named, is compared with all of its files
    expected = read_table(args.table)
    releases = []
    for line in expected:
        release = line.split("\t")[0]
        if release not in known:
            sys.exit("FAIL %s: unknown release %s" % (args.table, release))
        if release not in releases:
            releases.append(release)
    if args.releases:
        named = args.releases.split(",")
        missing = [release for release in named if release not in releases]
        if missing:
            sys.exit("FAIL %s holds no rows of %s" % (args.table, ", ".join(missing)))
        releases = named
        expected = [line for line in expected if line.split("\t")[0] in named]
    lines = ["\t".join(row) for row in rows_of(args.build, releases)]
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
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
    absent = [release for release in known if release not in releases]
    if absent:
        print("not compared: %s" % ", ".join(absent))
    if failed:
        print("FAIL %d of %d rows differ from %s" % (failed, len(expected_keys), args.table))
        sys.exit(1)
    print("release layouts: %s, %d rows as in %s" % (", ".join(releases), len(lines), args.table))


if __name__ == "__main__":
    main()
