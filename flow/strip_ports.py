import re
import sys


# The scan outputs that the layout stitched have no counterpart in the RTL's functional mode.
def main():
    source, target, module = sys.argv[1:4]
    ports = set(sys.argv[4:])
    text = open(source).read()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(module), text)
    if not start:
        sys.exit(f"strip_ports: no module {module} in {source}")
    header_end = text.index(";", start.end())
    header = text[start.start():header_end]
    for port in ports:
        header, count = re.subn(r",?\s*\b%s\b(?=\s*[,)])" % re.escape(port), "", header, count=1)
        if not count:
            sys.exit(f"strip_ports: {module} has no port {port}")
    header = re.sub(r"\(\s*,", "(", header)
    body_end = text.index("endmodule", header_end)
    body = text[header_end:body_end]
    for port in ports:
        body, count = re.subn(r"\boutput(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), r"wire\1%s;" % port, body, count=1)
        if not count:
            sys.exit(f"strip_ports: no output declaration of {port}")
    with open(target, "w") as stream:
        stream.write(text[:start.start()] + header + body + text[body_end:])


if __name__ == "__main__":
    main()
