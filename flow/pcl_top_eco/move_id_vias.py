"""Moves the M1 to M2 via of each ID net from the tie cell that drove it to its partner.

The two cells of a pair stand side by side, and the partner's output bar spans the old via's
height, so the via moves along its M2 wire to the partner's bar and the M2 segment that ended at
the old via ends at the new one. Nothing else of the net's wiring changes.
"""

import argparse
import re
import sys

VIA = "VIA12"
HALF_VIA = 9


def fail(text):
    sys.exit(f"move_id_vias: {text}")


def read_pins(paths, masters):
    """M1 rectangles of each pin of the masters, in microns."""
    pins = {}
    for path in paths:
        text = open(path).read()
        for master in masters:
            match = re.search(rf"^MACRO {re.escape(master)}\s*$(.*?)^END {re.escape(master)}\s*$", text, re.M | re.S)
            if not match:
                continue
            body = match.group(1)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins[master] = {"size": (float(size.group(1)), float(size.group(2)))}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
                rects = []
                layer = None
                for line in pin_body.splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer == "M1":
                        rects.append(tuple(float(word) for word in words[1:5]))
                pins[master][pin] = rects
    missing = [master for master in masters if master not in pins]
    if missing:
        fail(f"no LEF macro for {', '.join(missing)}")
    return pins


def placed_rects(component, pins, units):
    master, x, y, orient = component["master"], component["x"], component["y"], component["orient"]
    width, height = (round(value * units) for value in pins[master]["size"])
    rects = []
    for x0, y0, x1, y1 in pins[master][component["pin"]]:
        x0, y0, x1, y1 = (round(value * units) for value in (x0, y0, x1, y1))
        if orient == "N":
            box = (x0, y0, x1, y1)
        elif orient == "FS":
            box = (x0, height - y1, x1, height - y0)
        elif orient == "FN":
            box = (width - x1, y0, width - x0, y1)
        elif orient == "S":
            box = (width - x1, height - y1, width - x0, height - y0)
        else:
            fail(f"orientation {orient} of {component['name']} is not handled")
        rects.append((x + box[0], y + box[1], x + box[2], y + box[3]))
    return rects


def holds_via(rects, x, y):
    return any(x0 <= x - HALF_VIA and x + HALF_VIA <= x1 and y0 <= y - HALF_VIA and y + HALF_VIA <= y1
               for x0, y0, x1, y1 in rects)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--moves", required=True, help="lines of NET OLD_CELL OLD_PIN NEW_CELL NEW_PIN")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    moves = [line.split() for line in open(arguments.moves) if line.strip()]
    if any(len(move) != 5 for move in moves):
        fail(f"{arguments.moves} has a line without five fields")

    components = {}
    for move in moves:
        for name, pin in ((move[1], move[2]), (move[3], move[4])):
            escaped = name if "\\[" in name else name.replace("[", "\\[").replace("]", "\\]")
            match = re.search(rf"^\s*- {re.escape(escaped)} (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                              text, re.M)
            if not match:
                fail(f"no placed component {name} in {arguments.def_path}")
            components[name, pin] = {"name": name, "pin": pin, "master": match.group(1), "x": int(match.group(2)),
                                     "y": int(match.group(3)), "orient": match.group(4)}
    pins = read_pins(arguments.lef, sorted({component["master"] for component in components.values()}))

    report = []
    for net, old_cell, old_pin, new_cell, new_pin in moves:
        entry = re.search(rf"^\s*- {re.escape(net)} \(.*?;\n", text, re.M | re.S)
        if not entry:
            fail(f"no entry of {net} in the NETS section")
        body = entry.group(0)
        old_rects = placed_rects(components[old_cell, old_pin], pins, units)
        new_rects = placed_rects(components[new_cell, new_pin], pins, units)

        vias = [(int(x), int(y)) for x, y in re.findall(rf"M1 \( (-?\d+) (-?\d+) \) {VIA}\b", body)]
        on_old = [(x, y) for x, y in vias if holds_via(old_rects, x, y)]
        if len(on_old) != 1:
            fail(f"{net} has {len(on_old)} {VIA} on {old_cell}/{old_pin}, not one")
        old_x, old_y = on_old[0]
        bars = [rect for rect in new_rects if rect[1] <= old_y - HALF_VIA and old_y + HALF_VIA <= rect[3]
                and rect[2] - rect[0] == 2 * HALF_VIA]
        if len(bars) != 1:
            fail(f"{new_cell}/{new_pin} has {len(bars)} via-wide bars at the via's height {old_y}")
        new_x = (bars[0][0] + bars[0][2]) // 2
        if not holds_via(new_rects, new_x, old_y):
            fail(f"a via at {new_x} {old_y} does not lie on {new_cell}/{new_pin}")

        # the via, and every M2 path point at the old via
        changed = body.replace(f"M1 ( {old_x} {old_y} ) {VIA}", f"M1 ( {new_x} {old_y} ) {VIA}", 1)
        segments = 0

        def move_point(match):
            nonlocal segments
            first_x, first_y, second = int(match.group(1)), int(match.group(2)), match.group(3)
            second_x = int(second) if second != "*" else first_x
            if first_y != old_y:
                return match.group(0)
            if first_x == old_x:
                first_x = new_x
                segments += 1
            elif second_x == old_x:
                second_x = new_x
                segments += 1
            else:
                return match.group(0)
            first_x, second_x = min(first_x, second_x), max(first_x, second_x)
            return f"M2 ( {first_x} {first_y} ) ( {second_x} * )"

        changed = re.sub(r"M2 \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) \* \)", move_point, changed)
        if segments != 1:
            fail(f"{net} has {segments} M2 segments ending at the old via, not one")
        text = text.replace(body, changed, 1)
        report.append(f"{net}: {VIA} from {old_cell}/{old_pin} at {old_x} {old_y} to {new_cell}/{new_pin} at "
                      f"{new_x} {old_y}; M2 segment end moved by {(new_x - old_x) / units:+.3f} um")

    open(arguments.out, "w").write(text)
    open(arguments.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
