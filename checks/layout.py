import os
import re

from reporting import CannotRun

PHYSICAL_USES = ("POWER", "GROUND")


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.exists(path):
            raise CannotRun(f"missing LEF {path}")
        macro = site = pin = None
        properties = False
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
            elif properties:
                properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "SITE" and macro is None:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif site and words[:2] == ["END", site]:
                site = None
            elif words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"class": None, "size": None, "signals": 0}
            elif macro and pin is None and words[0] == "CLASS":
                masters[macro]["class"] = words[1]
            elif macro and pin is None and words[0] == "SIZE":
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                masters[macro]["signals"] += 1
            elif macro and pin and words[0] == "USE" and words[1] in PHYSICAL_USES:
                masters[macro]["signals"] -= 1
            elif macro and pin and words[:2] == ["END", pin]:
                pin = None
            elif macro and words[:2] == ["END", macro]:
                macro = None
    for name, master in masters.items():
        if master["class"] is None or master["size"] is None:
            raise CannotRun(f"LEF macro {name} has no class or size")
        master["area"] = master["size"][0] * master["size"][1]
        master["physical"] = master["signals"] == 0
    return masters, sites


def read_def(path):
    if not os.path.exists(path):
        raise CannotRun(f"missing DEF {path}")
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not units or not die or not design:
        raise CannotRun(f"{path}: no DESIGN, UNITS or rectangular DIEAREA line")
    units = float(units.group(1))
    die = tuple(float(value) / units for value in die.groups())

    rows = []
    for line in re.findall(r"^ROW .*$", text, re.M):
        match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$", line)
        if not match:
            raise CannotRun(f"{path}: unparsed row: {line}")
        site, x, y, across, up, step_x, step_y = match.groups()
        if int(up) != 1:
            raise CannotRun(f"{path}: row with {up} sites up: {line}")
        rows.append((site, float(x) / units, float(y) / units, int(across) * float(step_x) / units))

    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{path} has no COMPONENTS section")
    components = {}
    places = {}
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+)(?:\s|$)", entry)
        if not match:
            raise CannotRun(f"{path}: unparsed component: {entry[:80]}")
        components[match.group(1)] = match.group(2)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if place:
            status, x, y, orient = place.groups()
            places[match.group(1)] = (status, float(x) / units, float(y) / units, orient)
    if len(components) != int(section.group(1)):
        raise CannotRun(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return {"name": design.group(1), "die": die, "rows": rows, "components": components, "places": places}


def core_box(design, sites):
    if not design["rows"]:
        raise CannotRun(f"{design['name']}: the DEF has no rows")
    for site, *_ in design["rows"]:
        if site not in sites:
            raise CannotRun(f"{design['name']}: row site {site} is in no LEF")
    return (min(x for _, x, _, _ in design["rows"]),
            min(y for _, _, y, _ in design["rows"]),
            max(x + width for _, x, _, width in design["rows"]),
            max(y + sites[site][1] for site, _, y, _ in design["rows"]))


def master_of(design, masters, instance):
    name = design["components"][instance]
    if name not in masters:
        raise CannotRun(f"{design['name']}: master {name} of {instance} is in no LEF")
    return masters[name]


def standard_cells(design, masters):
    """Instance names and masters of the core cells, physical-only ones (taps, fill, decap) apart."""
    logic = {}
    physical = {}
    for instance, name in design["components"].items():
        master = master_of(design, masters, instance)
        if master["class"] != "CORE":
            continue
        (physical if master["physical"] else logic)[instance] = name
    return logic, physical


def engine_count(top, instances):
    for instance in instances:
        if top["components"].get(instance) != "pcl_engine":
            raise CannotRun(f"the top DEF has no pcl_engine instance {instance}")
    placed = sorted(name for name, master in top["components"].items() if master == "pcl_engine")
    if placed != sorted(instances):
        raise CannotRun(f"the top DEF places pcl_engine as {placed}, not {sorted(instances)}")
    return len(instances)
