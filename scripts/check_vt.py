#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

from layout_files import FormatError, read_def

SLVT_LIMIT = 35.0
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|SRAM|L|R)$")
PHYSICAL_ONLY = ("TAPCELL_*", "FILLER*", "DECAP*")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", action="append", default=["fakeram*"],
                        help="masters that are macros and not counted (glob)")
    arguments = parser.parse_args()

    try:
        design = read_def(arguments.def_file)
    except (FormatError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    counts = {"SL": 0, "L": 0, "R": 0, "SRAM": 0}
    for component in design["components"]:
        master = component["master"]
        if any(fnmatch.fnmatch(master, pattern) for pattern in arguments.macro):
            continue
        if any(fnmatch.fnmatch(master, pattern) for pattern in PHYSICAL_ONLY):
            continue
        match = FLAVOUR.search(master)
        if not match:
            print(f"FAIL component {component['name']} of {master}: no threshold flavour in the name")
            return 1
        counts[match.group(1)] += 1

    total = sum(counts.values())
    if total == 0:
        print("FAIL no logic cells")
        return 1
    share = 100.0 * counts["SL"] / total
    print(f"logic cells {total}: SLVT {counts['SL']}, LVT {counts['L']}, RVT {counts['R']}, SRAM {counts['SRAM']}")
    print(f"SLVT share {share:.1f}%, limit {SLVT_LIMIT:.0f}% (fill, decap and tap cells are not counted)")
    if share > SLVT_LIMIT:
        print(f"FAIL SLVT share {share:.1f}% over {SLVT_LIMIT:.0f}%")
        return 1
    print("threshold mix check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
