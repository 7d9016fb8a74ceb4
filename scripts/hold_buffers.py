#!/usr/bin/env python3
"""Count the hold buffers of a build by the stage that inserted them and by class.

The layout stages write each repair step between labelled lines:

    REPAIR BEGIN stage=S mode=M kind=K
    REPAIR END stage=S mode=M kind=K hold_buffers=N functional=F scan_shift=X removed=R
    REPAIR SKIPPED stage=S mode=M kind=hold worst_hold_slack=V

where N is the number of hold buffers (cells named holdN) that the step
added, counted in the database, F and X split them by where each ends (on a
scan input or scan enable: scan shift; elsewhere: functional). This count
reads those lines alone, and fails:

- on a missing log;
- on a count line of the repair (RSZ-0032, RSZ-0033) outside a labelled
  step, or a step that begins and does not end;
- where a step's database count differs from the repair's own count lines
  inside it (a repair that the tool takes back as a whole, RSZ-9930, voids
  the count lines before it);
- where the tree or route log has no labelled hold repair, or the trim or
  ECO log has neither a labelled or skipped hold repair nor the note that
  the stage kept the database as it was.

With a layout (DEF), the hold buffers left in it are counted too. A
functional ECO on a finished layout adds its own log with --eco LABEL=LOG,
whose steps carry stage=LABEL and must include a labelled hold repair.
"""
import re
import sys
from pathlib import Path

STAGES = (("tree", "4_cts.log"), ("route", "5_route.log"), ("trim", "5_trim.log"), ("ECO", "6_eco.log"))
LABEL_STAGE = {"tree": "tree", "route": "route", "trim": "trim", "ECO": "eco"}
BEGIN = re.compile(r"^REPAIR BEGIN stage=(\S+) mode=(\S+) kind=(\S+)$")
END = re.compile(
    r"^REPAIR END stage=(\S+) mode=(\S+) kind=(\S+) hold_buffers=(\d+) functional=(\d+) scan_shift=(\d+) removed=(\d+)$")
SKIPPED = re.compile(r"^REPAIR SKIPPED stage=(\S+) mode=(\S+) kind=hold ")
INSERTED = re.compile(r"RSZ-0032\] Inserted (\d+) hold buffers")
# A repair that the layout tool takes back as a whole undoes the count lines before it
TAKEN_BACK = re.compile(r"RSZ-9930\] The repair is taken back")
NONE_NEEDED = re.compile(r"RSZ-0033\]")
KEPT_AS_IS = "nothing to do, the database is kept as it is"


def fail(message):
    sys.exit(f"FAIL {message}")


def read_steps(path, stage):
    """The labelled steps of one stage log: (mode, kind, added, functional, shift)."""
    if not path.exists():
        fail(f"missing log {path}")
    steps = []
    skipped = False
    kept = False
    open_step = None
    counted = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.rstrip()
        where = f"{path}:{number}"
        begin = BEGIN.match(line)
        end = END.match(line)
        if begin:
            if open_step:
                fail(f"{where}: a repair step begins inside another")
            if begin.group(1) != stage:
                fail(f"{where}: step labelled stage={begin.group(1)} in the {stage} log")
            open_step = begin.groups()
            counted = 0
        elif end:
            if not open_step or end.groups()[:3] != open_step:
                fail(f"{where}: a repair step ends that did not begin with the same label")
            added, functional, shift = (int(end.group(i)) for i in (4, 5, 6))
            if functional + shift != added:
                fail(f"{where}: functional and scan shift do not add up to the step's hold buffers")
            if counted != added:
                fail(f"{where}: the repair's count lines give {counted} hold buffers, the database {added}")
            steps.append((end.group(2), end.group(3), added, functional, shift))
            open_step = None
        elif TAKEN_BACK.search(line):
            if not open_step:
                fail(f"{where}: unlabelled repair taken back: {line.strip()}")
            counted = 0
        elif SKIPPED.match(line):
            skipped = True
        elif INSERTED.search(line) or NONE_NEEDED.search(line):
            if not open_step:
                fail(f"{where}: unlabelled repair count line: {line.strip()}")
            match = INSERTED.search(line)
            counted += int(match.group(1)) if match else 0
        elif KEPT_AS_IS in line:
            kept = True
    if open_step:
        fail(f"{path}: the repair step {' '.join(open_step)} does not end")
    return steps, skipped, kept


def main():
    arguments = sys.argv[1:]
    extra = []
    while "--eco" in arguments:
        index = arguments.index("--eco")
        if index + 1 >= len(arguments) or "=" not in arguments[index + 1]:
            sys.exit("usage: --eco LABEL=LOG")
        label, log = arguments[index + 1].split("=", 1)
        extra.append((label, Path(log)))
        del arguments[index:index + 2]
    if len(arguments) not in (1, 2):
        sys.exit("usage: hold_buffers.py LOG_DIR [LAYOUT.def] [--eco LABEL=LOG]...")
    log_dir = Path(arguments[0])
    rows = []
    for label, path in extra:
        steps, _, _ = read_steps(path, label)
        if not any(kind == "hold" for _, kind, *_ in steps):
            fail(f"{path}: no labelled hold repair")
    for stage, log in STAGES:
        steps, skipped, kept = read_steps(log_dir / log, LABEL_STAGE[stage])
        has_hold = any(kind == "hold" for _, kind, *_ in steps)
        if stage in ("tree", "route") and not has_hold:
            fail(f"{log_dir / log}: no labelled hold repair")
        if stage in ("trim", "ECO") and not (has_hold or skipped or kept):
            fail(f"{log_dir / log}: no labelled or skipped hold repair and no note that the stage kept the database")
        functional = sum(step[3] for step in steps)
        shift = sum(step[4] for step in steps)
        rows.append((stage, functional, shift, log))
    for label, path in extra:
        steps, _, _ = read_steps(path, label)
        rows.append((label, sum(step[3] for step in steps), sum(step[4] for step in steps), str(path)))
    print(f"{'stage':8} {'functional':>10} {'scan shift':>10} {'all':>6}")
    totals = [0, 0]
    for stage, functional, shift, log in rows:
        totals[0] += functional
        totals[1] += shift
        print(f"{stage:8} {functional:10d} {shift:10d} {functional + shift:6d}  ({log})")
    print(f"{'all':8} {totals[0]:10d} {totals[1]:10d} {sum(totals):6d}")
    # The repairs name their buffers holdN; later repairs may remove some
    if len(arguments) == 2:
        layout = Path(arguments[1])
        if not layout.exists():
            fail(f"missing layout {layout}")
        placed = 0
        with layout.open() as handle:
            for line in handle:
                if re.match(r"\s*- hold\d+ ", line):
                    placed += 1
        print(f"{'in the layout':19} {placed:6d}  ({layout.name})")


if __name__ == "__main__":
    main()
