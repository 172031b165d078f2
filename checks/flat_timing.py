import argparse
import os
import sys

from reporting import CannotRun, check_session, run, signed

CHECKS = ("setup", "hold")
SIDES = ("in", "out")
HOP_SIDES = {"in": "launched by the spine", "out": "captured by the spine"}


def slack_or_none(word):
    return None if word == "none" else float(word)


def read_session(folder):
    check_session(folder)
    path = os.path.join(folder, "timing.txt")
    if not os.path.exists(path):
        raise CannotRun(f"{path} is missing")
    session = {"crossing": {}, "clock_group": {}, "hops": {}, "hop": {}, "scan_input": {}, "through": {}}
    ended = False
    for number, line in enumerate(open(path), 1):
        words = line.rstrip("\n").split("\t")
        key = words[0]
        try:
            if ended:
                raise ValueError("text after the end")
            if key in ("mode", "corner") and len(words) == 2:
                session[key] = words[1]
            elif key in ("unannotated", "partially_unannotated", "unconstrained", "unclocked", "spare_clocks") \
                    and len(words) == 2:
                session[key] = int(words[1])
            elif key in CHECKS and len(words) == 3:
                session[key] = (float(words[1]), float(words[2]))
            elif key == "crossing" and len(words) == 5 and words[4] == "none":
                session["crossing"][(words[1], words[2], words[3])] = None
            elif key == "crossing" and len(words) == 7:
                session["crossing"][(words[1], words[2], words[3])] = (float(words[4]), words[5], words[6])
            elif key == "clock_group" and len(words) == 3 and words[2] == "0":
                session["clock_group"][words[1]] = None
            elif key == "clock_group" and len(words) == 6:
                session["clock_group"][words[1]] = (int(words[2]),) + tuple(float(word) for word in words[3:])
            elif key == "hops" and len(words) == 4 and words[2] in SIDES:
                session["hops"][(words[1], words[2])] = int(words[3])
            elif key == "hop" and len(words) == 7 and words[2] in SIDES:
                session["hop"].setdefault((words[1], words[2]), []).append(
                    {"pin": words[3], "register": words[4], "setup": slack_or_none(words[5]),
                     "hold": slack_or_none(words[6])})
            elif key == "scan_inputs" and len(words) == 2:
                session["scan_inputs"] = int(words[1])
            elif key == "scan_input" and len(words) == 8:
                session["scan_input"][words[1]] = {
                    "setup": slack_or_none(words[2]), "setup_end": words[3], "setup_ends": int(words[4]),
                    "hold": slack_or_none(words[5]), "hold_end": words[6], "hold_ends": int(words[7])}
            elif key == "through_cells" and len(words) == 2:
                session["through_cells"] = int(words[1])
            elif key == "through" and len(words) == 5 and words[4] == "none":
                session["through"][(words[1], words[2], words[3])] = None
            elif key == "through" and len(words) == 7:
                session["through"][(words[1], words[2], words[3])] = (float(words[4]), words[5], words[6])
            elif key == "end" and len(words) == 1:
                ended = True
            else:
                raise ValueError("unknown line")
        except ValueError as error:
            raise CannotRun(f"{path}:{number}: unparsed line ({error}): {line.strip()}")
    if not ended:
        raise CannotRun(f"{path} ends early, without its end line")
    for key in ("mode", "corner", "unannotated", "partially_unannotated", "unconstrained", "unclocked",
                "spare_clocks") + CHECKS:
        if key not in session:
            raise CannotRun(f"{path} has no {key} line")
    return session


def check_scan_sections(session, path, instances):
    for instance in instances:
        for side in SIDES:
            if (instance, side) not in session["hops"]:
                raise CannotRun(f"{path} has no {side} hop section for {instance}")
            found = len(session["hop"].get((instance, side), []))
            if found != session["hops"][instance, side]:
                raise CannotRun(f"{path} lists {found} {side} hops of {instance}, not the "
                                f"{session['hops'][instance, side]} it counts")
    if "scan_inputs" not in session:
        raise CannotRun(f"{path} has no scan input section")
    if len(session["scan_input"]) != session["scan_inputs"]:
        raise CannotRun(f"{path} lists {len(session['scan_input'])} scan inputs, not the "
                        f"{session['scan_inputs']} it counts")


def worst_text(values):
    values = [value for value in values if value is not None]
    return signed(min(values)) if values else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--scan-mode", required=True)
    parser.add_argument("--launched-hops", type=int, required=True)
    parser.add_argument("--captured-hops", type=int, required=True)
    parser.add_argument("--scan-inputs", type=int, required=True)
    parser.add_argument("--through-cells", nargs="*", default=[],
                        help="cells of a metal-only change, whose worst paths are listed and judged")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    def body(report):
        sessions = {}
        for mode in args.modes:
            for corner in args.corners:
                session = read_session(os.path.join(args.sessions, f"{mode}_{corner}"))
                if (session["mode"], session["corner"]) != (mode, corner):
                    raise CannotRun(f"the {mode}_{corner} session timed {session['mode']} at {session['corner']}")
                missing = [group for group in ["spine_scan"] + args.instances
                           if group not in session["clock_group"]]
                if missing:
                    raise CannotRun(f"the {mode}_{corner} session has no clock arrival of {', '.join(missing)}")
                if mode == args.scan_mode:
                    check_scan_sections(session, f"the {mode}_{corner} session", args.instances)
                sessions[mode, corner] = session
        if args.scan_mode not in args.modes:
            raise CannotRun(f"the scan paths are timed in mode {args.scan_mode}, which is not among the modes")

        report.add(f"pcl_top with {', '.join(args.instances)}, extracted parasitics of both levels, "
                   "propagated clocks; slack in ps")
        report.add("")
        rows = []
        for (mode, corner), session in sessions.items():
            rows.append([mode, corner, signed(session["setup"][0]), f"{session['setup'][1]:.1f}",
                         signed(session["hold"][0]), f"{session['hold'][1]:.1f}", session["unconstrained"],
                         session["spare_clocks"]])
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
        report.table(["mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "unconstrained",
                      "spare flops, clock tied low"], rows)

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
        scan_sessions = [(corner, sessions[args.scan_mode, corner]) for corner in args.corners]
        expected = {"in": args.launched_hops, "out": args.captured_hops}

        report.add("")
        report.add(f"Scan boundary hops in {args.scan_mode} (in: from a spine register through an engine's scan_in, "
                   "out: through an engine's scan_out to a spine register)")
        report.add("")
        rows = []
        hops = {}
        for corner, session in scan_sessions:
            for instance in args.instances:
                for side in SIDES:
                    found = session["hop"].get((instance, side), [])
                    hops.setdefault((corner, side), []).extend((instance, hop) for hop in found)
                    rows.append([args.scan_mode, corner, instance, side, len(found),
                                 worst_text([hop["setup"] for hop in found]),
                                 worst_text([hop["hold"] for hop in found])])
        report.table(["mode", "corner", "instance", "side", "hops", "setup", "hold"], rows)
        report.add("")
        failed = []
        for (corner, side), found in hops.items():
            for check in CHECKS:
                timed = [(hop[check], instance, hop) for instance, hop in found if hop[check] is not None]
                if timed:
                    slack, instance, hop = min(timed, key=lambda item: item[0])
                    start, end = (hop["register"], hop["pin"]) if side == "in" else (hop["pin"], hop["register"])
                    report.add(f"{args.scan_mode} {corner} {side} {check} {signed(slack)}: {start} -> {end}")
                    if slack < 0:
                        failed.append(f"{check} {signed(slack)} ps {start} -> {end} at {corner}")
                untimed = len(found) - len(timed)
                if untimed:
                    failed.append(f"{untimed} hops {HOP_SIDES[side]} without a {check} check at {corner}")
            if len(found) != expected[side]:
                failed.append(f"{len(found)} {HOP_SIDES[side]} at {corner}, {expected[side]} expected")
        counts = ", ".join(f"{len(hops[corner, side])} {HOP_SIDES[side]} at {corner}"
                           for side in SIDES for corner in args.corners)
        if failed:
            report.add(f"boundary hops: FAIL ({'; '.join(failed)})")
            for text in failed:
                report.miss(f"boundary hops: {text}")
        else:
            report.add(f"boundary hops: PASS ({counts}, every hop at 0 ps or more)")

        report.add("")
        report.add(f"Scan input ports in {args.scan_mode}, to their first registers")
        report.add("")
        rows = []
        failed = []
        for corner, session in scan_sessions:
            for port, path in session["scan_input"].items():
                ends = path["setup_end"] if path["setup_end"] == path["hold_end"] else \
                    f"{path['setup_end']} (hold {path['hold_end']})"
                rows.append([args.scan_mode, corner, port, worst_text([path["setup"]]), worst_text([path["hold"]]),
                             max(path["setup_ends"], path["hold_ends"]), ends])
                if path["setup"] is None and path["hold"] is None:
                    failed.append(f"no path from {port} at {corner}")
                    continue
                for check in CHECKS:
                    if path[check] is None:
                        failed.append(f"no {check} path from {port} at {corner}")
                    elif path[check] < 0:
                        failed.append(f"{port} {check} {signed(path[check])} ps at {corner}")
            timed = [port for port, path in session["scan_input"].items()
                     if path["setup"] is not None or path["hold"] is not None]
            if len(timed) != args.scan_inputs:
                failed.append(f"{len(timed)} scan input ports with a timed path at {corner}, "
                              f"{args.scan_inputs} expected")
        report.table(["mode", "corner", "port", "setup", "hold", "ends", "first register"], rows)
        report.add("")
        for corner, session in scan_sessions:
            for check in CHECKS:
                timed = [(path[check], port, path[f"{check}_end"]) for port, path in session["scan_input"].items()
                         if path[check] is not None]
                if timed:
                    slack, port, end = min(timed)
                    report.add(f"{args.scan_mode} {corner} {check} {signed(slack)}: {port} -> {end}")
        if failed:
            report.add(f"scan inputs: FAIL ({'; '.join(failed)})")
            for text in failed:
                report.miss(f"scan inputs: {text}")
        else:
            report.add(f"scan inputs: PASS ({args.scan_inputs} ports at each corner, every path at 0 ps or more)")

        report.add("")
        report.add("Spine lateness: clock arrival at the spine's scan flops less that at each engine's registers, "
                   "as the mean of early and late (ps)")
        report.add("")
        rows = []
        for (mode, corner), session in sessions.items():
            spine = session["clock_group"]["spine_scan"]
            if spine is None:
                raise CannotRun(f"no spine scan flop on {mode} {corner}'s clock")
            for instance in args.instances:
                engine = session["clock_group"][instance]
                if engine is None:
                    raise CannotRun(f"no register of {instance} on {mode} {corner}'s clock")
                rows.append([mode, corner, instance, spine[0], *(f"{value:.1f}" for value in spine[1:]),
                             engine[0], *(f"{value:.1f}" for value in engine[1:]),
                             *(signed(late - early) for late, early in zip(spine[1:], engine[1:]))])
        report.table(["mode", "corner", "instance", "spine flops", "mean", "min", "max", "registers", "mean", "min",
                      "max", "late mean", "late min", "late max"], rows)

        if args.through_cells:
            report.add("")
            report.add("Paths through the cells of the metal-only change (from and to: a register's launch and "
                       "capture; through: a gate's output)")
            report.add("")
            rows = []
            failed = []
            for (mode, corner), session in sessions.items():
                if session.get("through_cells") != len(args.through_cells):
                    raise CannotRun(f"the {mode}_{corner} session lists {session.get('through_cells')} cells of the "
                                    f"change, not {len(args.through_cells)}")
                for cell in args.through_cells:
                    ways = sorted({way for name, way, _ in session["through"] if name == cell})
                    if not ways:
                        raise CannotRun(f"the {mode}_{corner} session has no path line for {cell}")
                    for way in ways:
                        row = [mode, corner, cell, way]
                        for check in CHECKS:
                            path = session["through"].get((cell, way, check))
                            if path is None:
                                row += ["none", ""]
                                failed.append(f"no {check} path {way} {cell} in {mode} at {corner}")
                                continue
                            row += [signed(path[0]), f"{path[1]} -> {path[2]}"]
                            if path[0] < 0:
                                failed.append(f"{check} {signed(path[0])} ps {way} {cell} in {mode} at {corner}")
                        rows.append(row)
            report.table(["mode", "corner", "cell", "way", "setup", "setup path", "hold", "hold path"], rows)
            report.add("")
            if failed:
                report.add(f"change paths: FAIL ({'; '.join(failed)})")
                for text in failed:
                    report.miss(f"change paths: {text}")
            else:
                report.add(f"change paths: PASS ({len(args.through_cells)} cells, every path at 0 ps or more)")

        report.add("")
        report.add(f"Full paths: {os.path.join(args.sessions, 'MODE_CORNER', 'paths.txt')}")

    return run("Flat timing", args.report, body)


if __name__ == "__main__":
    sys.exit(main())
