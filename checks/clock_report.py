import argparse
import os
import sys
from statistics import mean

from reporting import CannotRun, check_session, run

COLUMNS = ["pin", "group", "kind", "early", "late", "ports"]


def read_pins(folder):
    check_session(folder)
    path = os.path.join(folder, "clock_pins.tsv")
    if not os.path.exists(path):
        raise CannotRun(f"{path} is missing")
    lines = open(path).read().split("\n")
    if lines[0].split("\t") != COLUMNS:
        raise CannotRun(f"{path}: unexpected header {lines[0]!r}")
    if "end" not in lines:
        raise CannotRun(f"{path} ends early, without its end line")
    pins = []
    for number, line in enumerate(lines[1:lines.index("end")], 2):
        words = line.split("\t")
        try:
            if len(words) != len(COLUMNS) or words[2] not in ("register", "bank"):
                raise ValueError
            early, late = float(words[3]), float(words[4])
        except ValueError:
            raise CannotRun(f"{path}:{number}: unparsed line: {line}")
        ports = set() if words[5] == "-" else set(words[5].split(","))
        pins.append({"pin": words[0], "group": words[1], "kind": words[2], "early": early, "late": late,
                     "arrival": (early + late) / 2, "ports": ports})
    if not pins:
        raise CannotRun(f"{path} lists no clock pins")
    return pins


def spread(values):
    return max(values) - min(values)


def summary(values):
    if not values:
        return ["0", "-", "-", "-"]
    return [str(len(values)), f"{min(values):.1f}", f"{mean(values):.1f}", f"{max(values):.1f}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--insertion-limit", type=float, required=True)
    parser.add_argument("--skew-limit", type=float, required=True)
    parser.add_argument("--spread-budget", type=float, required=True)
    parser.add_argument("--lead-budget", type=float, required=True)
    parser.add_argument("--lead-corner", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    def body(report):
        report.add(f"clk in {args.mode}, arrivals in ps from the clk port as timed, with the driving cell that "
                   "the constraints give the port: the mean of early and late, and the late arrival for insertion")
        for corner in args.corners:
            pins = read_pins(os.path.join(args.sessions, f"{args.mode}_{corner}"))
            groups = args.instances + ["spine"]
            unknown = {pin["group"] for pin in pins} - set(groups)
            if unknown:
                raise CannotRun(f"clock pins of unknown groups {sorted(unknown)}")

            report.add("")
            report.add(f"Corner {corner}")
            report.add("")
            rows = []
            leads = {}
            for group in groups:
                registers = [pin["arrival"] for pin in pins if pin["group"] == group and pin["kind"] == "register"]
                banks = [pin["arrival"] for pin in pins if pin["group"] == group and pin["kind"] == "bank"]
                if not registers:
                    raise CannotRun(f"no register clock pins in {group} at {corner}")
                if group != "spine" and not banks:
                    raise CannotRun(f"no bank clock pins in {group} at {corner}")
                lead = "-"
                if banks:
                    leads[group] = mean(registers) - mean(banks)
                    lead = f"{leads[group]:.1f}"
                rows.append([group] + summary(registers) + summary(banks) + [lead])
            report.table(["group", "registers", "min", "mean", "max", "banks", "min", "mean", "max", "lead"], rows)

            registers = [pin["arrival"] for pin in pins if pin["kind"] == "register"]
            worst = max(pins, key=lambda pin: pin["late"])
            skew = spread([pin["arrival"] for pin in pins])
            report.add("")
            report.add(f"insertion {worst['late']:.1f} ps at {worst['pin']} (limit {args.insertion_limit:g})")
            report.add(f"skew over registers and banks {skew:.1f} ps (limit {args.skew_limit:g})")
            register_spread = spread(registers)
            verdict = "within" if register_spread <= args.spread_budget else "over"
            report.add(f"register arrival spread {register_spread:.1f} ps, {verdict} the "
                       f"{args.spread_budget:g} ps budget")
            if corner == args.lead_corner:
                for group, lead in leads.items():
                    report.add(f"bank lead {group} {lead:.1f} ps against {args.lead_budget:g} ps planned "
                               f"({lead - args.lead_budget:+.1f})")
            if worst["late"] > args.insertion_limit:
                report.miss(f"insertion {worst['late']:.1f} ps at {corner} ({worst['pin']})")
            if skew > args.skew_limit:
                report.miss(f"skew {skew:.1f} ps over the domain at {corner}")

            report.add("")
            rows = []
            for instance in args.instances:
                engine = [pin["arrival"] for pin in pins if pin["group"] == instance and instance in pin["ports"]]
                spine = [pin["arrival"] for pin in pins if pin["group"] == "spine" and instance in pin["ports"]]
                if not engine or not spine:
                    raise CannotRun(f"no port registers found on both sides of {instance} at {corner}")
                worst_pair = max(max(engine) - min(spine), max(spine) - min(engine))
                rows.append([instance, len(engine), f"{mean(engine):.1f}", len(spine), f"{mean(spine):.1f}",
                             f"{mean(engine) - mean(spine):+.1f}", f"{worst_pair:.1f}"])
                if worst_pair > args.skew_limit:
                    report.miss(f"boundary skew {worst_pair:.1f} ps between {instance} and the spine at {corner}")
            report.table(["instance", "engine ports", "mean", "spine ports", "mean", "engine - spine",
                          "worst pair"], rows)

    return run("Clock report", args.report, body)


if __name__ == "__main__":
    sys.exit(main())
