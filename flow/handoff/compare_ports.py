import argparse
import os
import sys


def value(text):
    return None if text == "none" else float(text)


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"compare_ports: {path} is missing")
    groups = {}
    ports = {}
    references = {}
    internal = []
    slew = None
    ended = False
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields == ["end"]:
            ended = True
        elif fields[0] == "group":
            continue
        elif fields[0] == "input_slew" and len(fields) == 2:
            slew = float(fields[1])
        elif fields[0] == "reference" and len(fields) == 5:
            references[fields[1]] = (float(fields[2]), float(fields[3]), fields[4])
        elif fields[0] == "internal" and len(fields) == 3:
            internal.append((fields[1], fields[2]))
        elif fields[0] == "port" and len(fields) == 6:
            ports[(fields[1], fields[2])] = (value(fields[3]), fields[4], fields[5])
        elif len(fields) == 4:
            groups[(fields[0], fields[1])] = value(fields[2])
        else:
            sys.exit(f"{path}: unparsed line {line!r}")
    if not ended:
        sys.exit(f"{path}: no end line")
    return groups, ports, references, internal, slew


def shown(number, width):
    return f"{'none':>{width}}" if number is None else f"{number:{width}.1f}"


parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True)
parser.add_argument("--mode", required=True, choices=("func", "shift"))
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--release", required=True)
parser.add_argument("--bound", nargs="+", required=True, metavar="KIND=PS",
                    help="largest pessimism allowed, for kinds input_setup, input_hold, output and reset")
parser.add_argument("--out", required=True)
args = parser.parse_args()

bounds = dict((kind, float(ps)) for kind, _, ps in (item.partition("=") for item in args.bound))
if set(bounds) != {"input_setup", "input_hold", "output", "reset"}:
    sys.exit(f"compare_ports: bounds for input_setup, input_hold, output and reset expected, got {args.bound}")
lines = [f"release {args.release}, mode {args.mode}", "bound " + " ".join(f"{kind} {ps:g} ps" for kind, ps in bounds.items()), ""]
faults = []
for corner in args.corners:
    flat_groups, flat_ports, flat_references, flat_internal, slew = read(f"{args.dir}/flat_{args.mode}_{corner}.tsv")
    abstract_groups, abstract_ports, abstract_references, abstract_internal, _ = read(
        f"{args.dir}/abstract_{args.mode}_{corner}.tsv")
    if set(flat_groups) != set(abstract_groups):
        sys.exit(f"{args.mode} {corner}: the two runs report different groups")
    if set(flat_ports) != set(abstract_ports):
        sys.exit(f"{args.mode} {corner}: the two runs report different ports")
    lines.append(f"{args.mode} {corner}")
    for clock in ("clk", "ring_clk"):
        for name, table in (("flat", flat_references), ("abstract", abstract_references)):
            early, late, pin = table[clock]
            lines.append(f"reference {clock:8} {name:8} early {early:7.1f} late {late:7.1f}  {pin}")
    lines.append(f"input slew {slew:.1f} ps")
    # Paths that end inside the netlist without a clock or a check (where case analysis stops a
    # path under a path delay exception) bound nothing and are left out of both runs' slacks.
    for name, table in (("flat", flat_internal), ("abstract", abstract_internal)):
        for start, end in table:
            lines.append(f"left out ({name}): {start} to {end} ends inside without a check")
    lines.append(f"{'group':14} {'check':6} {'flat':>8} {'abstract':>9} {'difference':>11} {'ports from':>11} {'to':>6}")

    # each port's difference, abstract less flat
    spread = {}
    for key, (flat, group, side) in flat_ports.items():
        abstract = abstract_ports[key][0]
        if flat is not None and abstract is None:
            faults.append(f"{args.mode} {corner} {key[1]} {key[0]}: flat {flat:.1f}, the abstract has no check")
        if flat is None or abstract is None:
            continue
        difference = abstract - flat
        kind = "reset" if group == "resets" else ("output" if side == "to" else f"input_{key[1]}")
        if difference < -bounds[kind]:
            faults.append(f"{args.mode} {corner} {key[1]} {key[0]}: abstract {abstract:.1f} lies more than {bounds[kind]:g} ps "
                          f"below flat {flat:.1f}")
        spread.setdefault((group, key[1]), []).append(difference)
        if difference > 0.05:
            faults.append(f"{args.mode} {corner} {key[1]} {key[0]}: abstract {abstract:.1f} reads better than flat {flat:.1f}")
        if flat >= 0 > abstract:
            faults.append(f"{args.mode} {corner} {key[1]} {key[0]}: abstract {abstract:.1f} fails where flat {flat:.1f} passes")

    for key, flat in flat_groups.items():
        abstract = abstract_groups[key]
        difference = f"{abstract - flat:11.1f}" if flat is not None and abstract is not None else f"{'-':>11}"
        low = high = f"{'-':>6}"
        if key in spread:
            low, high = f"{min(spread[key]):6.1f}", f"{max(spread[key]):6.1f}"
        lines.append(f"{key[0]:14} {key[1]:6} {shown(flat, 8)} {shown(abstract, 9)} {difference} {low:>11} {high}")
    lines.append("")

lines += faults
lines.append(f"abstract conservative and within the bound on every port: {'no' if faults else 'yes'}")
# a failed comparison is kept beside the target, never as it
written = args.out + ".failed" if faults else args.out
with open(written, "w") as out:
    out.write("\n".join(lines) + "\n")
if faults:
    print("\n".join(lines))
    sys.exit(f"compare_ports: {len(faults)} faults, see {written}")
