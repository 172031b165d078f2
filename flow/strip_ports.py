import argparse
import re
import sys


# The scan outputs that the layout stitched have no counterpart in the RTL's functional mode, and
# neither have the spare cells, which drive nothing.
def main():
    parser = argparse.ArgumentParser(description="copy a netlist without the named output ports of one module "
                                     "and, with --cells, without the instances whose names begin with a prefix")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("module")
    parser.add_argument("ports", nargs="*")
    parser.add_argument("--cells", metavar="PREFIX")
    args = parser.parse_args()
    text = open(args.source).read()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(args.module), text)
    if not start:
        sys.exit(f"strip_ports: no module {args.module} in {args.source}")
    header_end = text.index(";", start.end())
    header = text[start.start():header_end]
    for port in args.ports:
        header, count = re.subn(r",?\s*\b%s\b(?=\s*[,)])" % re.escape(port), "", header, count=1)
        if not count:
            sys.exit(f"strip_ports: {args.module} has no port {port}")
    header = re.sub(r"\(\s*,", "(", header)
    body_end = text.index("endmodule", header_end)
    body = text[header_end:body_end]
    for port in args.ports:
        body, count = re.subn(r"\boutput(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), r"wire\1%s;" % port, body, count=1)
        if not count:
            sys.exit(f"strip_ports: no output declaration of {port}")
    if args.cells:
        body, count = re.subn(r"^\s*\w+\s+\\?%s\S*\s*\([^;]*\);\n" % re.escape(args.cells), "", body, flags=re.M)
        print(f"strip_ports: {count} cells named {args.cells}* taken out of {args.module}")
    with open(args.target, "w") as stream:
        stream.write(text[:start.start()] + header + body + text[body_end:])


if __name__ == "__main__":
    main()
