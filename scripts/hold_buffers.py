#!/usr/bin/env python3
"""Count the hold buffers of a build by the stage and mode that inserted them.

Reads the layout stages' logs for the repair's count lines (RSZ-0032,
'Inserted N hold buffers', and RSZ-0033 where a repair found nothing, or
the incremental stages' own line where they skip the hold repair):

- tree, functional: the clock tree stage's setup repair, which also mends
  hold with the scan enable held off (every count line of that log but the
  last);
- tree, scan shift: the clock tree stage's hold repair with the scan enable
  free, which takes the shift paths in, and any functional path still short
  (the log's last count line);
- route, functional and route, scan shift: the same two repairs after
  global routing;
- trim: the stage-balance trim after routing;
- ECO: the last repair on the routed database.

A missing log, or a tree or route log without a count line, fails: no count
is taken as zero unless the log says so.
"""
import re
import sys
from pathlib import Path

INSERTED = re.compile(r"RSZ-0032\] Inserted (\d+) hold buffers")
NONE_NEEDED = re.compile(r"RSZ-0033\]|hold repair not needed")
KEPT_AS_IS = re.compile(r"nothing to do, the database is kept as it is")


def counts(path):
    if not path.exists():
        sys.exit(f"FAIL missing log {path}")
    found = []
    text = path.read_text()
    for line in text.splitlines():
        match = INSERTED.search(line)
        if match:
            found.append(int(match.group(1)))
        elif NONE_NEEDED.search(line):
            found.append(0)
    return found, bool(KEPT_AS_IS.search(text))


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: hold_buffers.py LOG_DIR [LAYOUT.def]")
    log_dir = Path(sys.argv[1])
    rows = []
    for stage, log in (("tree", "4_cts.log"), ("route", "5_route.log")):
        found, _ = counts(log_dir / log)
        if not found:
            sys.exit(f"FAIL {log_dir / log}: no hold repair count line")
        rows.append((f"{stage}, functional", sum(found[:-1]), log))
        rows.append((f"{stage}, scan shift", found[-1], log))
    for stage, log in (("trim", "5_trim.log"), ("ECO", "6_eco.log")):
        found, kept = counts(log_dir / log)
        if not found and not kept:
            sys.exit(f"FAIL {log_dir / log}: no hold repair count line and no note that the stage kept the database")
        rows.append((stage, sum(found), log))
    total = 0
    for name, value, log in rows:
        total += value
        print(f"{name:18} {value:6d}  ({log})")
    print(f"{'all':18} {total:6d}")
    # The repairs name their buffers holdN; later repairs may remove some
    if len(sys.argv) == 3:
        layout = Path(sys.argv[2])
        if not layout.exists():
            sys.exit(f"FAIL missing layout {layout}")
        placed = 0
        with layout.open() as handle:
            for line in handle:
                if re.match(r"\s*- hold\d+ ", line):
                    placed += 1
        print(f"{'in the layout':18} {placed:6d}  ({layout.name})")


if __name__ == "__main__":
    main()
