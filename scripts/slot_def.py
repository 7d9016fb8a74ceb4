#!/usr/bin/env python3
# Writes the slot of a final layout as DEF: its die and rows, its pins, and the SRAM macros.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True, help="final DEF of the layout whose slot is kept")
parser.add_argument("--macro-master", action="append", required=True, help="master of a macro that the slot holds")
parser.add_argument("--source", required=True, help="what the DEF is, for the header")
args = parser.parse_args()

text = open(args.layout).read()
header = re.search(r"\A(.*?^DIEAREA [^\n]*\n(?:ROW [^\n]*\n)*)", text, re.M | re.S)
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS\n", text, re.M | re.S)
pins = re.search(r"^PINS \d+ ;\n.*?^END PINS\n", text, re.M | re.S)
if not header or not components or not pins:
    sys.exit("%s: no DIEAREA, COMPONENTS or PINS section" % args.layout)

# A component statement may span lines, so the section is split at its terminators
macros = []
for statement in components.group(1).split(";\n"):
    statement = statement.strip()
    fields = statement.split()
    if len(fields) >= 3 and fields[0] == "-" and fields[2] in args.macro_master:
        macros.append(statement + " ;")
if not macros:
    sys.exit("%s: no component of %s" % (args.layout, ", ".join(args.macro_master)))

lines = [line for line in header.group(1).split("\n") if line]
print("# Slot of %s, written by scripts/slot_def.py from %s." % (re.search(r"^DESIGN (\S+) ;", text, re.M).group(1), args.source))
print("\n".join(lines))
print("COMPONENTS %d ;" % len(macros))
for statement in macros:
    print("    " + statement)
print("END COMPONENTS")
print(pins.group(0), end="")
print("END DESIGN")
