import argparse
import re
import sys


def ports(netlist):
    text = open(netlist).read()
    start = text.find("module pcl_top ")
    if start < 0:
        start = text.find("module pcl_top(")
    if start < 0:
        sys.exit(f"no module pcl_top in {netlist}")
    body = text[start:text.index("endmodule", start)]
    found = re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\]\s+)?([A-Za-z_][\w$]*)\s*;", body, re.M)
    if not found:
        sys.exit(f"no port declarations of pcl_top in {netlist}")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("wrapper")
parser.add_argument("--ports-of", help="another netlist of pcl_top that must have the same ports")
args = parser.parse_args()
declarations = ports(args.netlist)
if args.ports_of:
    mine = sorted((direction, (width or "").strip(), name) for direction, width, name in declarations)
    theirs = sorted((direction, (width or "").strip(), name) for direction, width, name in ports(args.ports_of))
    if mine != theirs:
        sys.exit(f"{args.netlist} and {args.ports_of} differ in their ports: "
                 f"{sorted(set(mine) ^ set(theirs))}")

names = [name for _, _, name in declarations]
lines = ["module pcl_top_wrapper (" + ",\n    ".join(names) + ");"]
for direction, width, name in declarations:
    lines.append(f" {direction} {width or ''}{name};")
lines.append(" pcl_top u_top (" + ",\n    ".join(f".{name}({name})" for name in names) + ");")
lines.append("endmodule")
with open(args.wrapper, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"wrapper: {len(names)} ports")
