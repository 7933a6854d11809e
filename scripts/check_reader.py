# =====================================================================
# check_reader.py
# DEF and LEF reading for the layout checks
# =====================================================================
import re
import sys

# Exit codes shared by every check: a miss is 1, a check that could not
# run is 2, so a crash is never taken for a verdict.
MISS = 1
CANNOT_RUN = 2


class CannotRun(Exception):
    pass


def run(main):
    try:
        sys.exit(main())
    except Exception as error:
        print(f"cannot run: {type(error).__name__}: {error}")
        sys.exit(CANNOT_RUN)


# ---------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------
def read_lef(paths):
    """Size and class of every macro and site, in microns."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
                    name = words[1]
                    masters[name] = {"class": None, "width": None, "height": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    for name, master in masters.items():
        if master["class"] is None or master["width"] is None:
            raise CannotRun(f"LEF macro {name} has no CLASS or SIZE")
    if not masters:
        raise CannotRun(f"no LEF macros in {' '.join(paths)}")
    return masters


def kind(master):
    """cell, tap, filler or macro, from the LEF class."""
    lef_class = master["class"]
    if lef_class.startswith("BLOCK"):
        return "macro"
    if lef_class == "CORE WELLTAP":
        return "tap"
    if lef_class in ("CORE SPACER", "CORE ANTENNACELL"):
        return "filler"
    if lef_class.startswith("CORE"):
        return "cell"
    raise CannotRun(f"LEF class {lef_class} is not known to the checks")


# ---------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------
def read_def(path):
    """Units, die, core (the rows' box) and components, in microns."""
    design = {"units": None, "die": None, "rows": [], "components": []}
    with open(path) as handle:
        text = handle.read()

    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise CannotRun(f"{path} has no UNITS")
    units = float(match.group(1))
    design["units"] = units

    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        raise CannotRun(f"{path} has no rectangular DIEAREA")
    design["die"] = [int(value) / units for value in match.groups()]

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((site, int(x) / units, int(y) / units, int(count_x), int(count_y),
                               int(step_x) / units, int(step_y) / units))

    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{path} has no COMPONENTS")
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise CannotRun(f"unparsed component in {path}: {statement[:80]}")
        placement = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if placement:
            status, x, y, orientation = placement.groups()
            location = (int(x) / units, int(y) / units)
        elif "UNPLACED" in words or len(words) == 3 or words[3] == "+":
            status, location, orientation = "UNPLACED", None, None
        else:
            raise CannotRun(f"unparsed component in {path}: {statement[:80]}")
        design["components"].append({"name": words[1], "master": words[2], "status": status,
                                     "location": location, "orientation": orientation})
    if len(design["components"]) != int(section.group(1)):
        raise CannotRun(f"{path} declares {section.group(1)} components and holds {len(design['components'])}")
    return design


def core_box(design, masters):
    """Bounding box of the rows, as the placer takes the core."""
    if not design["rows"]:
        raise CannotRun("the DEF has no rows")
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in masters:
            raise CannotRun(f"no LEF for site {site}")
        width = masters[site]["width"]
        height = masters[site]["height"]
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def components_by_kind(design, masters):
    """Components with their LEF master and kind; an unknown master stops the check."""
    found = []
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None:
            raise CannotRun(f"no LEF for master {component['master']} of {component['name']}")
        found.append(dict(component, kind=kind(master), width=master["width"], height=master["height"]))
    return found
