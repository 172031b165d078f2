"""Write a wrapper around one instance of pcl_top, with the routed netlist's ports."""
import re
import sys

netlist, wrapper = sys.argv[1], sys.argv[2]
text = open(netlist).read()
start = text.index("module pcl_top ")
body = text[start:text.index("endmodule", start)]
declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][\w$]*)\s*;", body, re.M)
if not declarations:
    sys.exit(f"no port declarations of pcl_top in {netlist}")

names = [name for _, _, name in declarations]
lines = ["module pcl_top_wrapper (" + ",\n    ".join(names) + ");"]
for direction, width, name in declarations:
    lines.append(f" {direction} {width or ''}{name};")
lines.append(" pcl_top u_top (" + ",\n    ".join(f".{name}({name})" for name in names) + ");")
lines.append("endmodule")
with open(wrapper, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"wrapper: {len(names)} ports")
