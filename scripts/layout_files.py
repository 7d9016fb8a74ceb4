import re


class FormatError(Exception):
    pass


def statements(text):
    """Split LEF or DEF text into statements ending in ';', without comments."""
    text = re.sub(r"#[^\n]*", "", text)
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def read_lef(paths):
    """Size and class of every MACRO, and the size of every SITE, in um."""
    macros = {}
    sites = {}
    for path in paths:
        with open(path) as source:
            lines = source.read().splitlines()
        current = None
        kind = None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2 and current is None:
                current, kind = words[1], words[0]
                if kind == "MACRO":
                    macros[current] = {"class": None, "size": None}
                else:
                    sites[current] = None
            elif words[0] == "END" and len(words) == 2 and words[1] == current:
                if kind == "MACRO" and macros[current]["size"] is None:
                    raise FormatError(f"{path}:{number}: macro {current} has no SIZE")
                current = None
            elif current and words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise FormatError(f"{path}:{number}: unreadable SIZE")
                size = (float(words[1]), float(words[3].rstrip(";")))
                if kind == "MACRO":
                    macros[current]["size"] = size
                else:
                    sites[current] = size
            elif current and kind == "MACRO" and words[0] == "CLASS" and macros[current]["class"] is None:
                macros[current]["class"] = " ".join(w.rstrip(";") for w in words[1:] if w != ";")
    return macros, sites


TOP_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "TRACKS",
                  "GCELLGRID", "END", "NAMESCASESENSITIVE"}
SECTIONS = {"PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "REGIONS", "GROUPS", "NONDEFAULTRULES",
            "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES"}


def read_def(path):
    """Units, die area, rows and components of a DEF file."""
    with open(path) as source:
        text = source.read()
    # END statements carry no semicolon
    text = re.sub(r"\bEND\s+(\w+)", r"END \1 ;", text)
    design = {"units": None, "die": None, "rows": [], "components": []}
    section = None
    for words in statements(text):
        head = words[0]
        if section == "COMPONENTS":
            if head == "END" and words[1:] == ["COMPONENTS"]:
                section = None
                continue
            if head != "-" or len(words) < 3:
                raise FormatError(f"{path}: unreadable component {' '.join(words[:6])}")
            component = {"name": words[1], "master": words[2], "status": None, "x": None, "y": None,
                         "orient": None}
            if "+" in words:
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER"):
                        if words[index + 1] != "(" or words[index + 4] != ")":
                            raise FormatError(f"{path}: unreadable placement of {words[1]}")
                        component.update(status=word, x=int(words[index + 2]), y=int(words[index + 3]),
                                         orient=words[index + 5])
                    elif word == "UNPLACED":
                        component["status"] = word
            design["components"].append(component)
            continue
        if section is not None:
            if head == "END" and words[1:] == [section]:
                section = None
            continue
        if head == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"]:
                raise FormatError(f"{path}: unreadable UNITS")
            design["units"] = int(words[3])
        elif head == "DIEAREA":
            numbers = [int(word) for word in words[1:] if word not in ("(", ")")]
            if len(numbers) != 4:
                raise FormatError(f"{path}: DIEAREA is not a rectangle")
            design["die"] = tuple(numbers)
        elif head == "ROW":
            match = re.match(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?$",
                             " ".join(words))
            if not match:
                raise FormatError(f"{path}: unreadable row {' '.join(words)}")
            name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
            design["rows"].append({"site": site, "x": int(x), "y": int(y), "count_x": int(count_x),
                                   "count_y": int(count_y), "step_x": int(step_x or 0),
                                   "step_y": int(step_y or 0)})
        elif head == "COMPONENTS":
            section = "COMPONENTS"
        elif head in SECTIONS:
            section = head
        elif head not in TOP_STATEMENTS:
            raise FormatError(f"{path}: unreadable statement {' '.join(words[:6])}")
    for key in ("units", "die"):
        if design[key] is None:
            raise FormatError(f"{path}: no {key.upper()} statement")
    if not design["components"]:
        raise FormatError(f"{path}: no components")
    return design
