import argparse
import os
import sys

from reporting import CannotRun, check_session, run, signed

CHECKS = ("setup", "hold")
SIDES = ("in", "out")


def read_session(folder):
    check_session(folder)
    path = os.path.join(folder, "timing.txt")
    if not os.path.exists(path):
        raise CannotRun(f"{path} is missing")
    session = {"crossing": {}}
    ended = False
    for number, line in enumerate(open(path), 1):
        words = line.rstrip("\n").split("\t")
        key = words[0]
        try:
            if ended:
                raise ValueError("text after the end")
            if key in ("mode", "corner") and len(words) == 2:
                session[key] = words[1]
            elif key in ("unannotated", "partially_unannotated", "unconstrained", "unclocked") and len(words) == 2:
                session[key] = int(words[1])
            elif key in CHECKS and len(words) == 3:
                session[key] = (float(words[1]), float(words[2]))
            elif key == "crossing" and len(words) == 5 and words[4] == "none":
                session["crossing"][(words[1], words[2], words[3])] = None
            elif key == "crossing" and len(words) == 7:
                session["crossing"][(words[1], words[2], words[3])] = (float(words[4]), words[5], words[6])
            elif key == "end" and len(words) == 1:
                ended = True
            else:
                raise ValueError("unknown line")
        except ValueError as error:
            raise CannotRun(f"{path}:{number}: unparsed line ({error}): {line.strip()}")
    if not ended:
        raise CannotRun(f"{path} ends early, without its end line")
    for key in ("mode", "corner", "unannotated", "partially_unannotated", "unconstrained", "unclocked") + CHECKS:
        if key not in session:
            raise CannotRun(f"{path} has no {key} line")
    return session


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    def body(report):
        sessions = {}
        for mode in args.modes:
            for corner in args.corners:
                session = read_session(os.path.join(args.sessions, f"{mode}_{corner}"))
                if (session["mode"], session["corner"]) != (mode, corner):
                    raise CannotRun(f"the {mode}_{corner} session timed {session['mode']} at {session['corner']}")
                sessions[mode, corner] = session

        report.add(f"pcl_top with {', '.join(args.instances)}, extracted parasitics of both levels, "
                   "propagated clocks; slack in ps")
        report.add("")
        rows = []
        for (mode, corner), session in sessions.items():
            rows.append([mode, corner, signed(session["setup"][0]), f"{session['setup'][1]:.1f}",
                         signed(session["hold"][0]), f"{session['hold'][1]:.1f}", session["unconstrained"]])
            for check in CHECKS:
                if session[check][0] < 0:
                    report.miss(f"{check} in {mode} at {corner}: WNS {session[check][0]:.1f} ps, "
                                f"TNS {session[check][1]:.1f} ps")
            if session["unclocked"]:
                report.miss(f"{mode} at {corner}: {session['unclocked']} register clock pins reached by no clock")
            for key in ("unannotated", "partially_unannotated"):
                if session[key]:
                    report.miss(f"{mode} at {corner}: {session[key]} loaded nets {key.replace('_', ' ')} "
                                "by the SPEF files")
        report.table(["mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "unconstrained"], rows)

        report.add("")
        report.add("Worst paths across each engine boundary (in: spine to engine, out: engine to spine)")
        report.add("")
        rows = []
        worst = {}
        for (mode, corner), session in sessions.items():
            for instance in args.instances:
                row = [mode, corner, instance]
                for side in SIDES:
                    for check in CHECKS:
                        key = (instance, side, check)
                        if key not in session["crossing"]:
                            raise CannotRun(f"the {mode}_{corner} session has no {side} {check} line for {instance}")
                        path = session["crossing"][key]
                        if path is None:
                            row.append("none")
                            report.miss(f"no {check} path crosses {instance} ({side}) in {mode} at {corner}")
                            continue
                        row.append(signed(path[0]))
                        if (mode, corner, check) not in worst or path[0] < worst[mode, corner, check][0]:
                            worst[mode, corner, check] = path
                rows.append(row)
        report.table(["mode", "corner", "instance", "in setup", "in hold", "out setup", "out hold"], rows)
        report.add("")
        for (mode, corner, check), (slack, start, end) in worst.items():
            report.add(f"{mode} {corner} {check} {signed(slack)}: {start} -> {end}")
        report.add("")
        report.add(f"Full paths: {os.path.join(args.sessions, 'MODE_CORNER', 'paths.txt')}")

    return run("Flat timing", args.report, body)


if __name__ == "__main__":
    sys.exit(main())
