"""Compare the port slacks of the top's timing model with flat timing, group by group."""
import argparse
import sys


def read(path):
    table = {}
    ended = False
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields == ["end"]:
            ended = True
        elif fields[0] == "group":
            continue
        elif fields[0] == "input_slew" and len(fields) == 2:
            table[("input_slew", "-")] = float(fields[1])
        elif fields[0] == "reference" and len(fields) == 5:
            table[("reference", fields[1])] = (float(fields[2]), float(fields[3]), fields[4])
        elif len(fields) == 4:
            table[(fields[0], fields[1])] = None if fields[2] == "none" else float(fields[2])
        else:
            sys.exit(f"{path}: unparsed line {line!r}")
    if not ended:
        sys.exit(f"{path}: no end line")
    return table


parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

lines = []
for corner in args.corners:
    flat = read(f"{args.dir}/flat_{corner}.tsv")
    abstract = read(f"{args.dir}/abstract_{corner}.tsv")
    if set(flat) != set(abstract):
        sys.exit(f"{corner}: the two runs report different groups")
    lines.append(f"{corner}")
    for clock in ("clk", "ring_clk"):
        for name, table in (("flat", flat), ("abstract", abstract)):
            early, late, pin = table[("reference", clock)]
            lines.append(f"reference {clock:8} {name:8} early {early:7.1f} late {late:7.1f}  {pin}")
    lines.append(f"input slew {flat[('input_slew', '-')]:.1f} ps")
    lines.append(f"{'group':14} {'check':6} {'flat':>8} {'abstract':>9} {'difference':>11}")
    for key in flat:
        if key[0] in ("reference", "input_slew"):
            continue
        a, b = flat[key], abstract[key]
        shown = [f"{v:8.1f}" if v is not None else f"{'none':>8}" for v in (a, b)]
        difference = f"{b - a:11.1f}" if a is not None and b is not None else f"{'-':>11}"
        lines.append(f"{key[0]:14} {key[1]:6} {shown[0]} {shown[1]:>9} {difference}")
    lines.append("")
with open(args.out, "w") as out:
    out.write("\n".join(lines))
