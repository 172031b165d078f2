import argparse
import os
import re
import sys

SETUP = ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling")
HOLD = ("hold_rising", "hold_falling", "removal_rising", "removal_falling")


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("unbalanced braces")


def pin_span(text, pin):
    start = text.find(f'pin("{pin}")')
    return (start, group_end(text, start)) if start >= 0 else None


def timing_groups(text, start, end):
    groups = []
    for match in re.finditer(r"timing\(\) \{", text[start:end]):
        first = start + match.start()
        groups.append((first, group_end(text, first)))
    return groups


def kind(group):
    found = re.search(r"timing_type : (\w+);", group)
    return found.group(1) if found else ""


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\) \{", text):
        found[match.group(1)] = text[match.start():group_end(text, match.start())]
    return found


def read_drive(path):
    table = {}
    ended = False
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields == ["end"]:
            ended = True
        elif fields[0] != "port":
            if len(fields) != 3:
                sys.exit(f"{path}: unparsed line {line!r}")
            table[fields[0]] = tuple(None if field == "none" else float(field) for field in fields[1:])
    if not ended:
        sys.exit(f"{path}: no end line")
    return table


def shift(group, rise, fall):
    """Add rise to the rise_constraint values of a check, and fall to its fall_constraint values."""
    def table(match):
        amount = rise if match.group(1) == "rise" else fall
        values = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", lambda number: f"{float(number.group(0)) + amount:.2f}",
                        match.group(3))
        return f"{match.group(1)}_constraint{match.group(2)}values({values});"
    return re.sub(r"(rise|fall)_constraint(\(\w+\) \{\s*)values\(([^;]*)\);", table, group)


parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True)
parser.add_argument("--ideal", required=True)
parser.add_argument("--reset-pins", nargs="+", required=True)
parser.add_argument("--routed-drive", required=True)
parser.add_argument("--lumped-drive", required=True)
parser.add_argument("--guard", type=float, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

model = open(args.model).read()
ideal = open(args.ideal).read()

# reset checks
# The resets are bounded by set_max_delay -ignore_clock_latency, but the propagated model takes
# the clock insertion off every check, which such a bound never adds back. Their setup checks are
# taken from a model written with ideal clocks instead.
model_templates = templates(model)
ideal_templates = templates(ideal)
body_names = {body.split("{", 1)[1]: name for name, body in model_templates.items()}
added = []
for pin in args.reset_pins:
    span = pin_span(ideal, pin)
    if span is None:
        sys.exit(f"{args.ideal} has no pin {pin}")
    checks = [ideal[first:last] for first, last in timing_groups(ideal, *span) if kind(ideal[first:last]) in SETUP]
    if not checks:
        sys.exit(f"{args.ideal} gives {pin} no setup check")

    # the ideal model numbers its templates apart
    moved = []
    for group in checks:
        for name in sorted(set(re.findall(r"\((template_\d+)\)", group))):
            body = ideal_templates[name].split("{", 1)[1]
            if body not in body_names:
                body_names[body] = f"reset_{name}"
                added.append(f"lu_table_template(reset_{name}) {{{body}")
            group = group.replace(f"({name})", f"({body_names[body]})")
        moved.append(group)

    span = pin_span(model, pin)
    if span is None:
        sys.exit(f"{args.model} has no pin {pin}")
    start, end = span
    groups = timing_groups(model, start, end)
    kept = [model[first:last] for first, last in groups if kind(model[first:last]) not in SETUP]
    if len(kept) == len(groups):
        sys.exit(f"{args.model} gives {pin} no setup check")
    block = model[start:groups[0][0]] + "\n      ".join(kept + moved) + "\n    }"
    model = model[:start] + block + model[end:]
    print(f"{pin}: {len(groups) - len(kept)} setup checks replaced by {len(moved)} with ideal clocks")

if added:
    last = [match.start() for match in re.finditer(r"lu_table_template\(\w+\) \{", model)][-1]
    last = group_end(model, last)
    model = model[:last] + "\n  " + "\n  ".join(added) + model[last:]

# input loads and guard band
# The model lumps each input's capacitance into one load, which a driver reaches later than the
# routed net. Each input's hold checks take the excess of the driving cell's gain on the routed
# net over its gain on the model, so that hold is never flattered, and every check then takes
# the guard band.
routed = read_drive(args.routed_drive)
lumped = read_drive(args.lumped_drive)
worst = (0.0, "-")
edited = 0
for match in list(re.finditer(r'pin\("([^"]+)"\) \{\s*direction : input;', model))[::-1]:
    pin = match.group(1)
    start, end = match.start(), group_end(model, match.start())
    block = model[start:end]
    if "clock : true;" in block:
        continue
    excess = (0.0, 0.0)
    if pin in routed:
        if pin not in lumped:
            sys.exit(f"{args.lumped_drive} has no drive for {pin}")
        excess = tuple(0.0 if None in (lumped[pin][edge], routed[pin][edge])
                     else max(0.0, lumped[pin][edge] - routed[pin][edge]) for edge in (0, 1))
        worst = max(worst, (max(excess), pin))
    pieces = []
    position = 0
    for first, last in timing_groups(block, 0, len(block)):
        group = block[first:last]
        if kind(group) in HOLD:
            group = shift(group, excess[0] + args.guard, excess[1] + args.guard)
        elif kind(group) in SETUP:
            group = shift(group, args.guard, args.guard)
        else:
            continue
        pieces.append(block[position:first] + group)
        position = last
        edited += 1
    block = "".join(pieces) + block[position:]
    model = model[:start] + block + model[end:]
print(f"{edited} checks take a guard band of {args.guard} ps; the lumped load flatters hold by up to {worst[0]:.1f} ps ({worst[1]})")

with open(args.out + ".new", "w") as out:
    out.write(model)
os.replace(args.out + ".new", args.out)
