"""Holds one instance clock report to another: every figure within a tolerance, except the rows
named as allowed to change (the ring_clk registers of a metal-only change), which are listed
with their change."""

import argparse
import fnmatch
import re

from reporting import CannotRun, run

NUMBER = re.compile(r"^[+-]?\d+(\.\d+)?$")


def read_tables(path):
    """Rows of every table, keyed by corner, table header and first column."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    rows = {}
    section = ""
    corner = ""
    header = None
    for line in lines:
        words = line.split()
        if not words:
            header = None
            continue
        if line.startswith("Corner "):
            corner = words[1]
            header = None
            continue
        if line == "Top port registers":
            section = "top"
            corner = ""
            header = None
            continue
        if not corner:
            continue
        fields = re.split(r"\s{2,}", line.strip())
        if header is None and len(fields) > 2 and not any(NUMBER.match(field) for field in fields):
            header = tuple(fields)
            continue
        if header is None:
            continue
        if len(fields) != len(header):
            raise CannotRun(f"{path}: unparsed row under {' | '.join(header)}: {line}")
        name = " ".join(field for index, field in enumerate(fields) if index == 0 or not NUMBER.match(field))
        columns = [column for column, field in zip(header, fields) if NUMBER.match(field)]
        values = [float(field) for field in fields if NUMBER.match(field)]
        key = (section, corner, header[0], name)
        if key in rows:
            raise CannotRun(f"{path}: row {name} twice under {' | '.join(header)} at {corner}")
        rows[key] = (tuple(columns), values)
    if not rows:
        raise CannotRun(f"{path} holds no table")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report-in", required=True, help="instance clock report of the change")
    parser.add_argument("--reference", required=True, help="instance clock report of the start")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--changing", nargs="*", default=[], help="row names (patterns) that may change")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    def body(report):
        now = read_tables(args.report_in)
        before = read_tables(args.reference)
        missing = sorted(set(before) ^ set(now))
        if missing:
            raise CannotRun(f"the reports differ in their rows: {missing[:5]}")
        report.add(f"{args.report_in} against {args.reference}, tolerance {args.tolerance:.1f} ps")
        report.add("")
        largest = 0.0
        changed = []
        for key in sorted(before):
            header, old = before[key]
            if now[key][0] != header:
                raise CannotRun(f"the columns of {key} differ")
            new = now[key][1]
            section, corner, table, name = key
            allowed = any(fnmatch.fnmatch(name, pattern) for pattern in args.changing)
            for column, old_value, new_value in zip(header, old, new):
                difference = new_value - old_value
                if allowed:
                    if difference:
                        changed.append([corner, name, column, f"{old_value:.1f}", f"{new_value:.1f}",
                                        f"{difference:+.1f}"])
                    continue
                largest = max(largest, abs(difference))
                if abs(difference) > args.tolerance:
                    report.miss(f"{corner} {name} {column}: {old_value:.1f} -> {new_value:.1f} ps "
                                f"({difference:+.1f})")
        report.add(f"largest change outside {', '.join(args.changing) or 'no rows'}: {largest:.1f} ps")
        report.add("")
        report.add(f"rows allowed to change ({', '.join(args.changing) or 'none'}), figures that moved:")
        if changed:
            report.table(["corner", "row", "column", "start", "now", "change"], changed)
        else:
            report.add("none")

    raise SystemExit(run("Instance clock report against its start", args.report, body))


if __name__ == "__main__":
    main()
