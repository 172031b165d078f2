import argparse
import os
import re
import sys
from statistics import mean

from clock_report import read_pins
from reporting import CannotRun, run

COLUMNS = ["instance", "side", "group", "pin", "early", "late"]
HEADER = ["instance", "clk pin", "earliest", "latest", "own earliest", "own latest", "bank lead",
          "in mean", "in worst", "out mean", "out worst"]
PORT_COLUMNS = ["port", "side", "pin", "early", "late"]
PORT_SECTION = "Top port registers"
PORT_HEADER = ["port", "side", "registers", "early min", "early mean", "early max", "late min", "late mean",
               "late max"]
FIGURES = [(arrival, statistic) for arrival in ("early", "late") for statistic in ("min", "mean", "max")]


def read_boundary(folder, instances):
    path = os.path.join(folder, "instance_clock.tsv")
    if not os.path.exists(path):
        raise CannotRun(f"{path} is missing")
    lines = open(path).read().split("\n")
    if lines[0].split("\t") != COLUMNS:
        raise CannotRun(f"{path}: unexpected header {lines[0]!r}")
    if "end" not in lines:
        raise CannotRun(f"{path} ends early, without its end line")
    clock_pins = {}
    ports = {(instance, side): {"engine": [], "spine": []} for instance in instances for side in ("in", "out")}
    for number, line in enumerate(lines[1:lines.index("end")], 2):
        words = line.split("\t")
        try:
            if len(words) != len(COLUMNS) or words[0] not in instances or words[1] not in ("clk", "in", "out"):
                raise ValueError
            early, late = float(words[4]), float(words[5])
        except ValueError:
            raise CannotRun(f"{path}:{number}: unparsed line: {line}")
        instance, side, group = words[0], words[1], words[2]
        if side == "clk":
            clock_pins[instance] = {"early": early, "late": late}
        elif group == instance:
            ports[(instance, side)]["engine"].append((early + late) / 2)
        elif group == "spine":
            ports[(instance, side)]["spine"].append((early + late) / 2)
    for instance in instances:
        if instance not in clock_pins:
            raise CannotRun(f"{path} has no clk pin arrival for {instance}")
    for (instance, side), found in ports.items():
        if not found["engine"] or not found["spine"]:
            raise CannotRun(f"{path}: no {side} port registers on both sides of {instance}")
    return clock_pins, ports


def read_port_registers(folder):
    path = os.path.join(folder, "top_port_registers.tsv")
    if not os.path.exists(path):
        raise CannotRun(f"{path} is missing")
    lines = open(path).read().split("\n")
    if lines[0].split("\t") != PORT_COLUMNS:
        raise CannotRun(f"{path}: unexpected header {lines[0]!r}")
    if "end" not in lines:
        raise CannotRun(f"{path} ends early, without its end line")
    groups = {}
    for number, line in enumerate(lines[1:lines.index("end")], 2):
        words = line.split("\t")
        try:
            if len(words) != len(PORT_COLUMNS) or words[1] not in ("in", "out"):
                raise ValueError
            early, late = float(words[3]), float(words[4])
        except ValueError:
            raise CannotRun(f"{path}:{number}: unparsed line: {line}")
        found = groups.setdefault((words[0], words[1]), {"early": [], "late": []})
        found["early"].append(early)
        found["late"].append(late)
    if not groups:
        raise CannotRun(f"{path} lists no port registers")
    return groups


def port_figures(found):
    # Figures are kept as printed, so that a report compared with itself moves by exactly zero.
    figures = {"registers": len(found["early"])}
    for arrival, statistic in FIGURES:
        value = {"min": min, "mean": mean, "max": max}[statistic](found[arrival])
        figures[(arrival, statistic)] = round(value, 1)
    return figures


def read_reference(path, corners):
    if not os.path.exists(path):
        raise CannotRun(f"reference {path} is missing")
    lines = open(path).read().split("\n")
    if PORT_SECTION not in lines:
        raise CannotRun(f"reference {path} has no section {PORT_SECTION!r}")
    reference = {}
    corner = None
    table = False
    for number, line in enumerate(lines[lines.index(PORT_SECTION) + 1:], lines.index(PORT_SECTION) + 2):
        words = line.split()
        if line.startswith("Against the reference") or line in ("PASS", "FAIL"):
            break
        if line.startswith("Corner "):
            corner = line.split()[1]
            reference[corner] = {}
            table = False
        elif words and words[0] == "port" and corner is not None:
            if re.split(r"\s{2,}", line.strip()) != PORT_HEADER:
                raise CannotRun(f"{path}:{number}: unexpected header {line!r}")
            table = True
        elif not words:
            table = False
        elif table:
            try:
                if len(words) != len(PORT_HEADER) or words[1] not in ("in", "out"):
                    raise ValueError
                figures = {"registers": int(words[2])}
                for column, figure in enumerate(FIGURES, 3):
                    figures[figure] = float(words[column])
            except ValueError:
                raise CannotRun(f"{path}:{number}: unparsed line: {line}")
            reference[corner][(words[0], words[1])] = figures
    for corner in corners:
        if not reference.get(corner):
            raise CannotRun(f"reference {path} has no top port registers at {corner}")
    return reference


def skew(launch, capture):
    pairs = [max(capture) - min(launch), min(capture) - max(launch)]
    return mean(capture) - mean(launch), max(pairs, key=abs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--pairs", nargs=2, action="append", required=True)
    parser.add_argument("--reference")
    parser.add_argument("--port-register-tolerance", type=float, default=10.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    order = [instance for pair in args.pairs for instance in pair]
    if sorted(order) != sorted(args.instances):
        parser.error("the mirrored pairs must name every instance once")

    def body(report):
        report.add(f"clk in {args.mode}, times in ps from the clk port as timed, with the driving cell that the "
                   "constraints give the port")
        report.add("")
        report.add("clk pin      late arrival at the instance's clk pin")
        report.add("earliest     early arrival at the earliest register or bank clock pin of the instance")
        report.add("latest       late arrival at the latest register or bank clock pin of the instance")
        report.add("own          the same less the arrival at the instance's clk pin (early or late)")
        report.add("bank lead    mean register arrival less mean bank arrival")
        report.add("in           engine input port registers less the spine registers launching into them")
        report.add("out          spine registers capturing the engine's outputs less its output port registers")
        report.add("mean, worst  difference of the mean arrivals, and the widest gap of any pair, with its sign")
        report.add("")
        report.add("Rows come in mirrored pairs (" + ", ".join(" beside ".join(pair) for pair in args.pairs) + ").")
        report.add("The last row holds the worst of each column: the lowest of the earliest columns, the highest")
        report.add("of the others, and the largest lead or skew either way.")
        for corner in args.corners:
            folder = os.path.join(args.sessions, f"{args.mode}_{corner}")
            pins = read_pins(folder)
            clock_pins, ports = read_boundary(folder, args.instances)

            rows = []
            for instance in order:
                own = [pin for pin in pins if pin["group"] == instance]
                registers = [pin["arrival"] for pin in own if pin["kind"] == "register"]
                banks = [pin["arrival"] for pin in own if pin["kind"] == "bank"]
                if not registers or not banks:
                    raise CannotRun(f"no register or no bank clock pins in {instance} at {corner}")
                earliest = min(pin["early"] for pin in own)
                latest = max(pin["late"] for pin in own)
                clock_pin = clock_pins[instance]
                into = skew(ports[(instance, "in")]["spine"], ports[(instance, "in")]["engine"])
                out_of = skew(ports[(instance, "out")]["engine"], ports[(instance, "out")]["spine"])
                rows.append([instance, clock_pin["late"], earliest, latest, earliest - clock_pin["early"],
                             latest - clock_pin["late"], mean(registers) - mean(banks), *into, *out_of])

            worst = ["worst", max(row[1] for row in rows), min(row[2] for row in rows),
                     max(row[3] for row in rows), min(row[4] for row in rows), max(row[5] for row in rows)]
            worst += [max((row[column] for row in rows), key=abs) for column in range(6, len(HEADER))]

            def text(row):
                return [row[0]] + [f"{value:.1f}" for value in row[1:6]] + [f"{value:+.1f}" for value in row[6:]]

            report.add("")
            report.add(f"Corner {corner}")
            report.add("")
            report.table(HEADER, [text(row) for row in rows] + [text(worst)])
            report.add("")
            report.table(["port registers", "in engine", "in spine", "out engine", "out spine"],
                         [[instance] + [len(ports[(instance, side)][group]) for side in ("in", "out")
                                        for group in ("engine", "spine")] for instance in order])

        port_groups = {}
        for corner in args.corners:
            found = read_port_registers(os.path.join(args.sessions, f"{args.mode}_{corner}"))
            port_groups[corner] = {key: port_figures(registers) for key, registers in found.items()}
        report.add("")
        report.add(PORT_SECTION)
        report.add("")
        report.add("Clock arrival in ps at the top's own registers that launch into or capture from each of its")
        report.add("ports through logic alone, grouped by the port's name without its bit. Early and late are")
        report.add("taken at each register's clock pin, as in the corners above.")
        for corner in args.corners:
            report.add("")
            report.add(f"Corner {corner}")
            report.add("")
            groups = port_groups[corner]
            report.table(PORT_HEADER, [[*key, groups[key]["registers"]] +
                                       [f"{groups[key][figure]:.1f}" for figure in FIGURES] for key in sorted(groups)])

        if args.reference is None:
            return
        reference = read_reference(args.reference, args.corners)
        report.add("")
        # the reference's path relative to the project, so that the committed copy names no checkout
        shown = os.path.relpath(args.reference) if os.path.abspath(args.reference).startswith(os.getcwd()) \
            else args.reference
        report.add(f"Against the reference {shown}, as this build less the reference, with a tolerance of "
                   f"{args.port_register_tolerance:.1f} ps")
        for corner in args.corners:
            groups = port_groups[corner]
            for key in sorted(set(reference[corner]) ^ set(groups)):
                where = "the reference has" if key in groups else "these sessions have"
                raise CannotRun(f"{where} no {key[1]} port registers of {key[0]} at {corner}")
            rows = []
            for key in sorted(groups):
                figures, earlier = groups[key], reference[corner][key]
                for arrival in ("early", "late"):
                    row = [key[0], key[1], arrival, figures["registers"], earlier["registers"]]
                    for statistic in ("min", "mean", "max"):
                        value, before = figures[(arrival, statistic)], earlier[(arrival, statistic)]
                        change = round(value - before, 1)
                        row += [f"{value:.1f}", f"{before:.1f}", f"{change:+.1f}"]
                        if abs(change) > args.port_register_tolerance:
                            report.miss(f"{arrival} {statistic} of the {key[1]} port registers of {key[0]} at "
                                        f"{corner} moves {change:+.1f} ps from the reference ({value:.1f} against "
                                        f"{before:.1f}), more than {args.port_register_tolerance:.1f} ps")
                    rows.append(row)
            report.add("")
            report.add(f"Corner {corner}")
            report.add("")
            report.table(["port", "side", "arrival", "registers", "reference", "min", "reference", "change", "mean",
                          "reference", "change", "max", "reference", "change"], rows)

    return run("Instance clock report from checks/instance_clock_report.py (make instance-clock-report)",
               args.report, body)


if __name__ == "__main__":
    sys.exit(main())
