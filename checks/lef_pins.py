import argparse
import os
import sys

from reporting import CannotRun, run

PIN_STATEMENTS = ("DIRECTION", "USE", "PORT", "LAYER", "RECT", "END", "SHAPE")


def nanometres(text, where):
    try:
        return round(float(text) * 1000)
    except ValueError:
        raise CannotRun(f"{where}: unparsed number {text}")


def microns(value):
    return f"{value / 1000:.3f}"


def read_macro(path):
    """Reads the one macro of a LEF view: its name, origin, size and each pin's direction and shapes,
    with every length in nm."""
    if not os.path.exists(path):
        raise CannotRun(f"missing LEF {path}")
    macro = None
    pin = None
    port = False
    layer = None
    for number, line in enumerate(open(path), 1):
        where = f"{path}:{number}"
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            if macro is not None:
                raise CannotRun(f"{where}: a second macro {words[1]}")
            macro = {"name": words[1], "origin": None, "size": None, "pins": {}}
        elif macro is None or macro.get("done"):
            continue
        elif pin is None and words[0] == "ORIGIN":
            macro["origin"] = tuple(nanometres(word, where) for word in words[1:3])
        elif pin is None and words[0] == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise CannotRun(f"{where}: unparsed line")
            macro["size"] = (nanometres(words[1], where), nanometres(words[3], where))
        elif pin is None and words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            if words[1] in macro["pins"]:
                raise CannotRun(f"{where}: pin {words[1]} given twice")
            macro["pins"][words[1]] = pin
            pin_name = words[1]
        elif pin is None and words[:2] == ["END", macro["name"]]:
            macro["done"] = True
        elif pin is not None:
            if words[0] not in PIN_STATEMENTS:
                raise CannotRun(f"{where}: unparsed line in pin {pin_name}")
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "PORT":
                port = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if not port or layer is None or len(words) != 5:
                    raise CannotRun(f"{where}: unparsed rectangle in pin {pin_name}")
                pin["shapes"].append((layer,) + tuple(nanometres(word, where) for word in words[1:5]))
            elif words == ["END"]:
                port = False
                layer = None
            elif words[:2] == ["END", pin_name]:
                pin = None
    if macro is None:
        raise CannotRun(f"{path} holds no macro")
    if not macro.get("done") or macro["size"] is None:
        raise CannotRun(f"{path}: macro {macro['name']} has no size or no end")
    if macro["origin"] is None:
        macro["origin"] = (0, 0)
    for name, pin in macro["pins"].items():
        if pin["direction"] is None or not pin["shapes"]:
            raise CannotRun(f"{path}: pin {name} has no direction or no rectangle")
        pin["shapes"].sort()
    macro.pop("done")
    return macro


def table_lines(macro):
    lines = [f"macro\t{macro['name']}",
             "origin\t" + "\t".join(microns(value) for value in macro["origin"]),
             "size\t" + "\t".join(microns(value) for value in macro["size"])]
    for name in sorted(macro["pins"]):
        pin = macro["pins"][name]
        for layer, *box in pin["shapes"]:
            lines.append("\t".join(["pin", name, pin["direction"], layer] + [microns(value) for value in box]))
    return lines


def read_table(path):
    if not os.path.exists(path):
        raise CannotRun(f"missing reference table {path}")
    macro = {"name": None, "origin": None, "size": None, "pins": {}}
    header = []
    for number, line in enumerate(open(path), 1):
        where = f"{path}:{number}"
        if line.startswith("#"):
            header.append(line[1:].strip())
            continue
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "macro" and len(fields) == 2:
            macro["name"] = fields[1]
        elif fields[0] in ("origin", "size") and len(fields) == 3:
            macro[fields[0]] = tuple(nanometres(field, where) for field in fields[1:])
        elif fields[0] == "pin" and len(fields) == 8:
            pin = macro["pins"].setdefault(fields[1], {"direction": fields[2], "shapes": []})
            if pin["direction"] != fields[2]:
                raise CannotRun(f"{where}: pin {fields[1]} with two directions")
            pin["shapes"].append((fields[3],) + tuple(nanometres(field, where) for field in fields[4:]))
        else:
            raise CannotRun(f"{where}: unparsed line")
    if macro["name"] is None or macro["origin"] is None or macro["size"] is None or not macro["pins"]:
        raise CannotRun(f"{path} has no macro, origin, size or pin lines")
    if not any(line.startswith("generated by") for line in header):
        raise CannotRun(f"{path} does not say what generated it")
    for pin in macro["pins"].values():
        pin["shapes"].sort()
    return macro, header


def shape_text(shape):
    layer, *box = shape
    return f"{layer} ({' '.join(microns(value) for value in box)})"


def compare(report, reference, built):
    name = reference["name"]
    if built["name"] != name:
        report.miss(f"the LEF holds macro {built['name']}, the reference {name}")
        return
    for key in ("origin", "size"):
        if built[key] != reference[key]:
            report.miss(f"{name} {key} is {' '.join(microns(value) for value in built[key])} um, "
                        f"in the reference {' '.join(microns(value) for value in reference[key])}")
    for pin_name in sorted(set(reference["pins"]) | set(built["pins"])):
        expected = reference["pins"].get(pin_name)
        found = built["pins"].get(pin_name)
        if found is None:
            report.miss(f"{name} pin {pin_name} is missing")
        elif expected is None:
            report.miss(f"{name} pin {pin_name} is extra, at {shape_text(found['shapes'][0])}")
        elif found["direction"] != expected["direction"]:
            report.miss(f"{name} pin {pin_name} is {found['direction']}, in the reference {expected['direction']}")
        elif found["shapes"] != expected["shapes"]:
            lost = [shape for shape in expected["shapes"] if shape not in found["shapes"]]
            new = [shape for shape in found["shapes"] if shape not in expected["shapes"]]
            text = f"{name} pin {pin_name} differs"
            for label, shapes in (("reference", lost), ("LEF", new)):
                if shapes:
                    more = f" and {len(shapes) - 1} more" if len(shapes) > 1 else ""
                    text += f", {label} {shape_text(shapes[0])}{more}"
            report.miss(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("LEF", "TABLE"),
                        help="a built LEF view and the reference table of its macro")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    def body(report):
        rows = []
        for lef, table in args.level:
            reference, header = read_table(table)
            built = read_macro(lef)
            before = len(report.misses)
            compare(report, reference, built)
            rectangles = sum(len(pin["shapes"]) for pin in built["pins"].values())
            rows.append([reference["name"], len(built["pins"]), rectangles,
                         "same" if len(report.misses) == before else "differs", lef])
            report.add(f"{reference['name']}: {table}, {header[0]}")
        report.add("")
        report.table(["macro", "pins", "rectangles", "outline and pins", "LEF"], rows)

    return run("LEF outline and pins against the reference tables", args.report, body)


if __name__ == "__main__":
    sys.exit(main())
