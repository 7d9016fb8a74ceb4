#!/usr/bin/env python3
import argparse
import re
import sys

from layout_files import FormatError, read_def, read_lef

ASPECT_LOW = 1.1
ASPECT_HIGH = 1.4
STARTING_UTILIZATION = 54.0
PHYSICAL_ONLY = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")

# Flops are counted at the size of the scan twin that replaces them after the floorplan
SCAN_TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--tolerance", type=float, default=1.0,
                        help="percentage points around the starting utilization")
    return parser.parse_args()


def netlist_area(path, macros):
    cell_area = 0.0
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    count = 0
    with open(path) as source:
        for line in source:
            match = instance.match(line)
            if not match or match.group(1) in keywords:
                continue
            master = match.group(1)
            if master not in macros:
                raise FormatError(f"{path}: instance of {master}, which no LEF holds")
            if macros[master]["class"] == "BLOCK":
                continue
            for plain, scan in SCAN_TWINS.items():
                if master.startswith(plain + "_"):
                    master = scan + master[len(plain):]
            width, height = macros[master]["size"]
            cell_area += width * height
            count += 1
    if count == 0:
        raise FormatError(f"{path}: no cell instances")
    return cell_area


def main():
    arguments = parse_arguments()
    try:
        macros, sites = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        units = design["units"]
        x0, y0, x1, y1 = design["die"]
        die_width = (x1 - x0) / units
        die_height = (y1 - y0) / units

        if not design["rows"]:
            raise FormatError(f"{arguments.def_file}: no rows")
        core = [None, None, None, None]
        for row in design["rows"]:
            if row["site"] not in sites:
                raise FormatError(f"row site {row['site']} is in no LEF")
            width, height = sites[row["site"]]
            left = row["x"] / units
            bottom = row["y"] / units
            right = left + max(row["step_x"] / units, width) * row["count_x"]
            top = bottom + height * row["count_y"]
            core = [min(left, core[0] if core[0] is not None else left),
                    min(bottom, core[1] if core[1] is not None else bottom),
                    max(right, core[2] if core[2] is not None else right),
                    max(top, core[3] if core[3] is not None else top)]
        core_width = core[2] - core[0]
        core_height = core[3] - core[1]
        core_area = core_width * core_height

        cell_area = 0.0
        macro_area = 0.0
        cells = 0
        for component in design["components"]:
            master = macros.get(component["master"])
            if master is None:
                raise FormatError(f"component {component['name']} of {component['master']}, which no LEF holds")
            width, height = master["size"]
            if master["class"] == "BLOCK":
                macro_area += width * height
            elif master["class"] not in PHYSICAL_ONLY:
                cell_area += width * height
                cells += 1
    except (FormatError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL {error}")
        return 1

    failures = []
    aspect = die_width / die_height
    print(f"die {die_width:.3f} x {die_height:.3f} um, aspect {aspect:.3f} (east-west over north-south)")
    print(f"core {core_width:.3f} x {core_height:.3f} um, {core_area:.1f} um2")
    print(f"cells {cells}, cell area {cell_area:.1f} um2, macro area {macro_area:.1f} um2")
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"utilization {utilization:.1f}% of the core (cells and macros, without fill and taps)")
    if not ASPECT_LOW <= aspect <= ASPECT_HIGH:
        failures.append(f"outline aspect {aspect:.3f} outside {ASPECT_LOW} to {ASPECT_HIGH}")

    if arguments.netlist:
        try:
            starting = 100.0 * (netlist_area(arguments.netlist, macros) + macro_area) / core_area
        except (FormatError, OSError) as error:
            print(f"FAIL {error}")
            return 1
        print(f"starting utilization {starting:.1f}% (synthesized cells with scan flops, and macros)")
        if abs(starting - STARTING_UTILIZATION) > arguments.tolerance:
            failures.append(f"starting utilization {starting:.1f}%, target {STARTING_UTILIZATION:.0f}% "
                            f"within {arguments.tolerance} points")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("outline check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
