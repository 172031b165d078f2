import argparse
import sys

from reporting import CannotRun, run

HEADER = ["slew", "registers", "early_min", "late_max", "mean", "banks", "early_min", "late_max", "mean"]


def read_table(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    if lines[0].split("\t") != HEADER:
        raise CannotRun(f"{path}: unexpected header {lines[0]!r}")
    if "end" not in lines:
        raise CannotRun(f"{path} ends early, without its end line")
    rows = []
    for number, line in enumerate(lines[1:lines.index("end")], 2):
        words = line.split("\t")
        try:
            if len(words) != len(HEADER):
                raise ValueError
            slew = float(words[0])
            latest = max(float(words[3]), float(words[7]))
        except ValueError:
            raise CannotRun(f"{path}:{number}: unparsed line: {line}")
        rows.append((slew, latest))
    if len(rows) < 2:
        raise CannotRun(f"{path}: fewer than two slews")
    return sorted(rows)


def at_slew(rows, slew):
    if not rows[0][0] <= slew <= rows[-1][0]:
        raise CannotRun(f"slew {slew:g} ps lies outside the table ({rows[0][0]:g} to {rows[-1][0]:g} ps)")
    for (low, low_value), (high, high_value) in zip(rows, rows[1:]):
        if low <= slew <= high:
            return low_value + (high_value - low_value) * (slew - low) / (high - low)
    raise CannotRun(f"slew {slew:g} ps not found")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="the engine's slow clock table")
    parser.add_argument("--slew", type=float, required=True,
                        help="clock pin slew, ps, under which release 1.1's table gave 1.1's insertion")
    parser.add_argument("--limit", type=float, required=True, help="latest insertion limit, ps")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    def body(report):
        rows = read_table(args.table)
        latest = at_slew(rows, args.slew)
        report.add(f"table: {args.table}")
        report.add(f"latest register or bank clock arrival from the clock pin at SS, pin slew {args.slew:g} ps: "
                   f"{latest:.1f} ps")
        report.add(f"limit: at most {args.limit:.1f} ps")
        if latest > args.limit:
            report.miss(f"latest insertion {latest:.1f} ps over {args.limit:.1f} ps")

    return run("Engine clock insertion", args.report, body)


if __name__ == "__main__":
    sys.exit(main())
