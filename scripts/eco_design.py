#!/usr/bin/env python3
# Writes the design description of a patched copy: every RTL, bench and model path that the copy
# holds is taken from the copy, the rest (specification, SRAM models, constraints) from the project.
import json
import os
import sys

source, copy = sys.argv[1], sys.argv[2]
design = json.load(open(source))


def moved(path):
    candidate = os.path.join(copy, path)
    return candidate if os.path.isfile(candidate) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
missing = [path for path in design["files"] + design["bench"]["files"] if not path.startswith(copy)]
if missing:
    sys.exit("the patched copy lacks %s" % " ".join(missing))
json.dump(design, sys.stdout, indent=2)
print()
