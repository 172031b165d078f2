"""Holds a LEF view to a reference: the same macro, size, pins and obstructions, shape for shape.

The pins are compared as named blocks, so that their order in the file does not count: a layout
read back from DEF lists its supply pins first."""

import argparse
import re

from reporting import CannotRun, run


def read_blocks(path):
    try:
        lines = [line.rstrip() for line in open(path)]
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    blocks = {}
    outside = []
    name = None
    body = []
    for line in lines:
        start = re.match(r"\s*(PIN|OBS)\b\s*(\S*)", line)
        if name is None and start:
            name = f"{start.group(1)} {start.group(2)}".strip()
            body = [line]
            if name == "OBS":
                continue
            continue
        if name is not None:
            body.append(line)
            ended = (name == "OBS" and re.match(r"\s*END\s*$", line)) or \
                (name.startswith("PIN ") and re.match(rf"\s*END {re.escape(name[4:])}\s*$", line))
            if ended:
                if name in blocks:
                    raise CannotRun(f"{path}: {name} twice")
                blocks[name] = body
                name = None
            continue
        outside.append(line)
    if name is not None:
        raise CannotRun(f"{path}: {name} has no END")
    if not any(key.startswith("PIN ") for key in blocks):
        raise CannotRun(f"{path} has no PIN")
    return outside, blocks


def shapes(lines):
    """The block's lines, each shape with its layer, as a sorted list."""
    layer = None
    items = []
    for line in lines:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            continue
        items.append((layer if words[:1] in (["RECT"], ["POLYGON"]) else "", " ".join(words)))
    return sorted(items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    def body(report):
        outside, blocks = read_blocks(args.lef)
        reference_outside, reference_blocks = read_blocks(args.reference)
        report.add(f"{args.lef} against {args.reference}")
        report.add("")
        if outside != reference_outside:
            report.miss("the lines outside the PIN and OBS blocks differ (macro, class, size or site)")
        for name in sorted(set(blocks) | set(reference_blocks)):
            if name not in blocks:
                report.miss(f"{name} is missing")
            elif name not in reference_blocks:
                report.miss(f"{name} is new")
            elif shapes(blocks[name]) != shapes(reference_blocks[name]):
                report.miss(f"{name} differs")
        pins = sum(1 for name in blocks if name.startswith("PIN "))
        rectangles = sum(sum(1 for line in lines if line.strip().startswith("RECT")) for lines in blocks.values())
        report.add(f"{pins} pins and the obstructions, {rectangles} rectangles, compared")

    raise SystemExit(run("LEF view against its reference", args.report, body))


if __name__ == "__main__":
    main()
