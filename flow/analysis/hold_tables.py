import argparse
import csv
import math
import os
import re
import statistics
import sys
from collections import defaultdict

CLASSES = ("scan hop", "functional", "reset removal", "input port", "SRAM pin", "no hold check")


def read_tsv(path):
    if not os.path.exists(path):
        sys.exit(f"missing {path}")
    with open(path) as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return math.nan


def lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                areas[macro] = float(words[1]) * float(words[3])
    return areas


def is_port(name):
    return "/" not in name


def local(name):
    # a name inside an engine copy, without the copy's own prefix
    return re.sub(r"^u_engine\d+/", "", name)


def percentile(values, share):
    ordered = sorted(values)
    if not ordered:
        return math.nan
    index = min(len(ordered) - 1, max(0, math.ceil(share * len(ordered)) - 1))
    return ordered[index]


def spread(values):
    values = [value for value in values if not math.isnan(value)]
    if not values:
        return "-", "-", "-"
    return f"{min(values):.1f}", f"{statistics.median(values):.1f}", f"{max(values):.1f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def endpoint_class(sink, endpoint, end_master, start):
    if end_master.startswith("fakeram"):
        return "SRAM pin"
    if endpoint.endswith("/RESETN") or endpoint.endswith("/SETN"):
        return "reset removal"
    scan = sink.endswith("_scan_mux/A2") or endpoint.endswith("/SI")
    if is_port(start):
        return "input port"
    if scan:
        return "scan hop"
    return "functional"


def protected_key(sink, endpoint):
    return sink if sink.endswith("_scan_mux/A2") else endpoint


def capture_clock_pin(key):
    if key.endswith("_scan_mux/A2"):
        return key[: -len("_scan_mux/A2")] + "/CLK"
    return key.rsplit("/", 1)[0] + "/CLK"


def clock_lookup(path):
    arrivals = {}
    for row in read_tsv(path):
        arrivals[row["pin"].rsplit("/", 1)[0]] = (number(row["early"]) + number(row["late"])) / 2
    return arrivals


def clock_at(arrivals, pin):
    # the startpoint is the register's output, so its clock comes from its own clock pin
    if is_port(pin):
        return math.nan
    if pin.endswith("_scan_mux/A2"):
        pin = pin[: -len("_scan_mux/A2")] + "/CLK"
    return arrivals.get(pin.rsplit("/", 1)[0], math.nan)


def classify_buffers(rows, arrivals):
    """Each protected endpoint with its worst row, and each buffer with the class of its worst sink."""
    ends = {}
    buffers = {}
    for row in rows:
        if row["endpoint"] == "-":
            continue
        key = protected_key(row["sink"], row["endpoint"])
        kind = endpoint_class(row["sink"], row["endpoint"], row["end_master"], row["start"])
        slack = number(row["slack"])
        if key not in ends or slack < ends[key]["slack"]:
            ends[key] = {"class": kind, "slack": slack, "start": row["start"],
                         "skew": clock_at(arrivals, key if key.endswith("_scan_mux/A2") else row["endpoint"])
                         - clock_at(arrivals, row["start"]),
                         "engine": row["endpoint"].startswith("u_engine")}
        if row["buffer"] not in buffers or slack < buffers[row["buffer"]][1]:
            buffers[row["buffer"]] = (kind, slack, row["master"])
    # A delay cell that no min path passes in any mode (a port buffer behind a hold false path, for
    # example) is still counted by its master, so it is given a class of its own.
    for row in rows:
        if row["buffer"] not in buffers:
            buffers[row["buffer"]] = ("no hold check", math.nan, row["master"])
    return ends, buffers


def endpoint_totals(endpoint_rows, mux_rows, keep):
    totals = defaultdict(set)
    for row in endpoint_rows:
        end = row["endpoint"]
        if not keep(end) or row["slack"] == "inf" or is_port(end):
            continue
        if end.endswith("/SE"):
            totals["input port" if is_port(row["start"]) else "functional"].add(end)
            continue
        totals[endpoint_class("", end, row["master"], row["start"])].add(end)
    for row in mux_rows:
        if row["start"] == "-":
            continue
        totals["input port" if is_port(row["start"]) else "scan hop"].add(row["pin"])
    return totals


def cause_rows(ends, buffers, totals, areas):
    rows = []
    for kind in CLASSES:
        carried = [end for end in ends.values() if end["class"] == kind]
        # An endpoint whose worst path starts elsewhere can still carry buffers for this class.
        everything = set(totals.get(kind, ())) | {key for key, end in ends.items() if end["class"] == kind}
        owned = [master for cause, _, master in buffers.values() if cause == kind]
        area = sum(areas.get(master, math.nan) for master in owned)
        low, middle, high = spread([end["skew"] for end in carried])
        rows.append([kind, len(carried), len(everything), len(owned), f"{area:.2f}", low, middle, high])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    areas = lef_areas(args.lef)
    engine = os.path.join(args.out, "engine")
    text = []

    # cause table, engine
    engine_buffers = read_tsv(os.path.join(engine, "hold_buffers.tsv"))
    signoff = read_tsv(os.path.join(engine, "signoff.tsv"))
    mux = read_tsv(os.path.join(engine, "scan_mux.tsv"))
    arrivals = clock_lookup(os.path.join(engine, "clock_pins.tsv"))
    ends, buffers = classify_buffers(engine_buffers, arrivals)
    totals = endpoint_totals(signoff, mux, lambda name: True)
    header = ["class", "buffered endpoints", "endpoints", "buffers", "area (um2)",
              "skew min", "skew median", "skew max"]
    text.append("Engine hold buffers by cause (engine alone, FF, extracted)\n\n")
    text.append(table(header, cause_rows(ends, buffers, totals, areas)))
    unplaced = [name for name, (kind, _, _) in buffers.items() if kind == "no hold check"]
    text.append(f"\nbuffers: {len({row['buffer'] for row in engine_buffers})}, without a timed sink: {len(unplaced)}\n")

    # scan hops by clock leaf
    clock_pins = {row["pin"].rsplit("/", 1)[0]: row for row in read_tsv(os.path.join(engine, "clock_pins.tsv"))}
    hops = []
    for row in signoff:
        if row["endpoint"].endswith("/SI") and not is_port(row["start"]):
            hops.append((row["endpoint"], row["start"], capture_clock_pin(row["endpoint"])))
    for row in mux:
        if row["start"] != "-" and not is_port(row["start"]):
            hops.append((row["pin"], row["start"], capture_clock_pin(row["pin"])))
    leaf_rows = []
    per_hop_buffers = defaultdict(int)
    owner = {}
    for row in engine_buffers:
        if row["endpoint"] == "-":
            continue
        key = protected_key(row["sink"], row["endpoint"])
        slack = number(row["slack"])
        if row["buffer"] not in owner or slack < owner[row["buffer"]][1]:
            owner[row["buffer"]] = (key, slack)
    for key, _ in owner.values():
        per_hop_buffers[key] += 1
    counts = {"same leaf": [0, 0, 0, []], "other leaf": [0, 0, 0, []]}
    for key, start, capture in hops:
        launch_net = clock_pins.get(start.rsplit("/", 1)[0], {}).get("net")
        capture_net = clock_pins.get(capture.rsplit("/", 1)[0], {}).get("net")
        if launch_net is None or capture_net is None:
            continue
        kind = "same leaf" if launch_net == capture_net else "other leaf"
        counts[kind][0] += 1
        if per_hop_buffers.get(key):
            counts[kind][1] += 1
            counts[kind][2] += per_hop_buffers[key]
        if key in ends:
            counts[kind][3].append(ends[key]["skew"])
    for kind, (total, buffered, count, skews) in counts.items():
        leaf_rows.append([kind, total, buffered, count, *spread(skews)])
    text.append("\nEngine scan hops by clock leaf\n\n")
    text.append(table(["hop", "hops", "buffered hops", "buffers", "skew min", "skew median", "skew max"], leaf_rows))

    # reset removal
    resets = [row for row in read_tsv(os.path.join(engine, "reset_pins.tsv")) if row["slack"] != "inf"]
    resets.sort(key=lambda row: number(row["slack"]))
    text.append("\nEngine reset removal, worst five\n\n")
    text.append(table(["pin", "slack", "driver", "fan-out", "distance (um)", "chain"],
                      [[row["pin"], row["slack"], row["driver_master"], row["fanout"], row["distance"], row["chain"]]
                       for row in resets[:5]]))
    drivers = defaultdict(list)
    for row in resets:
        drivers[row["driver"]].append(row)
    text.append("\nEngine reset drivers\n\n")
    text.append(table(["driver", "master", "pins", "worst slack", "longest distance"],
                      [[name, rows[0]["driver_master"], len(rows), f"{min(number(r['slack']) for r in rows):.1f}",
                        f"{max(number(r['distance']) for r in rows):.1f}"] for name, rows in sorted(drivers.items())]))

    # chains
    text.append("\nEngine scan chains\n\n")
    text.append(table(["port", "flops", "last flop"],
                      [[row["port"], row["flops"], row["last"]] for row in read_tsv(os.path.join(engine, "chains.tsv"))]))

    # estimate against extraction
    extracted = {row["endpoint"]: row for row in signoff}
    def internal(row):
        return (not is_port(row["start"]) and not row["start_master"].startswith("fakeram")
                and not row["master"].startswith("fakeram") and not row["master"].startswith("DFFASRHQN")
                and row["slack"] != "inf" and not is_port(row["endpoint"]) and not row["endpoint"].endswith("/SE"))
    rows = []
    for estimate in ("placement", "global_route"):
        for kind in ("scan hop", "functional"):
            for limit in (math.inf, 30.0):
                differences = []
                for row in read_tsv(os.path.join(engine, f"{estimate}.tsv")):
                    if not internal(row) or row["endpoint"] not in extracted:
                        continue
                    reference = extracted[row["endpoint"]]
                    if not internal(reference):
                        continue
                    if (kind == "scan hop") != row["endpoint"].endswith("/SI"):
                        continue
                    if number(reference["slack"]) >= limit:
                        continue
                    differences.append(number(row["slack"]) - number(reference["slack"]))
                if not differences:
                    rows.append([estimate, kind, "all" if limit == math.inf else "< 30", 0, "-", "-", "-", "-"])
                    continue
                rows.append([estimate, kind, "all" if limit == math.inf else "< 30", len(differences),
                             f"{max(differences):.1f}", f"{percentile(differences, 0.999):.1f}",
                             f"{percentile(differences, 0.99):.1f}", f"{statistics.median(differences):.1f}"])
    text.append("\nEngine internal hold, estimate minus extracted slack (ps)\n\n")
    text.append(table(["estimate", "endpoints", "extracted slack", "count", "max", "99.9%", "99%", "median"], rows))

    # engine alone against flat
    rows = []
    for mode, kind in (("func", "functional"), ("shift", "scan hop")):
        flat = read_tsv(os.path.join(args.out, f"flat_{mode}", "endpoints.tsv"))
        for instance in args.instances:
            differences = []
            worst_flat = math.inf
            worst_alone = math.inf
            for row in flat:
                if not row["endpoint"].startswith(instance + "/") or not row["start"].startswith(instance + "/"):
                    continue
                reference = extracted.get(local(row["endpoint"]))
                if reference is None or not internal(reference) or not internal(
                        dict(row, start=local(row["start"]), endpoint=local(row["endpoint"]))):
                    continue
                if (kind == "scan hop") != row["endpoint"].endswith("/SI"):
                    continue
                differences.append(number(reference["slack"]) - number(row["slack"]))
                worst_flat = min(worst_flat, number(row["slack"]))
                worst_alone = min(worst_alone, number(reference["slack"]))
            if differences:
                rows.append([mode, kind, instance, len(differences), f"{min(differences):.1f}",
                             f"{statistics.median(differences):.1f}", f"{max(differences):.1f}",
                             f"{worst_alone:.1f}", f"{worst_flat:.1f}"])
    text.append("\nEngine internal hold, alone minus flat slack (ps)\n\n")
    text.append(table(["mode", "endpoints", "instance", "count", "min", "median", "max", "worst alone",
                       "worst flat"], rows))

    # cause table, top
    top_rows = []
    for mode in ("func", "shift"):
        top_rows += read_tsv(os.path.join(args.out, f"flat_{mode}", "hold_buffers.tsv"))
    arrivals = clock_lookup(os.path.join(args.out, "flat_func", "clock_pins.tsv"))
    ends, buffers = classify_buffers(top_rows, arrivals)
    flat_func = read_tsv(os.path.join(args.out, "flat_func", "endpoints.tsv"))
    flat_shift = read_tsv(os.path.join(args.out, "flat_shift", "endpoints.tsv"))
    spine = lambda name: not name.startswith("u_engine")
    totals = endpoint_totals(flat_func, [], spine)
    shift_totals = endpoint_totals(flat_shift, [], spine)
    totals["scan hop"] = shift_totals.get("scan hop", set())
    text.append("\nTop hold buffers by cause (flat, FF, extracted)\n\n")
    text.append(table(header, cause_rows(ends, buffers, totals, areas)))
    into_engine = defaultdict(int)
    for end in ends.values():
        if end["engine"]:
            into_engine[end["class"]] += 1
    text.append("\nbuffered endpoints reached through an engine port: "
                + ", ".join(f"{kind} {count}" for kind, count in sorted(into_engine.items())) + "\n")
    masters = defaultdict(int)
    for row in {row["buffer"]: row["master"] for row in top_rows}.items():
        masters[row[1]] += 1
    text.append("top buffer masters: " + ", ".join(f"{name} {count}" for name, count in sorted(masters.items())) + "\n")

    # port register skew
    rows = []
    for mode in ("func", "shift"):
        folder = os.path.join(args.out, f"flat_{mode}")
        pins = read_tsv(os.path.join(folder, "clock_pins.tsv"))
        arrivals = clock_lookup(os.path.join(folder, "clock_pins.tsv"))
        means = {}
        for instance in args.instances:
            means[instance] = statistics.mean((number(row["early"]) + number(row["late"])) / 2 for row in pins
                                              if row["pin"].startswith(instance + "/")
                                              and not row["master"].startswith("fakeram"))
        paths = read_tsv(os.path.join(folder, "port_paths.tsv"))
        for instance in args.instances:
            groups = []
            for row in paths:
                if row["instance"] == instance and row["group"] not in groups:
                    groups.append(row["group"])
            for group in groups:
                skews, relative, inner, slacks = [], [], [], []
                for row in paths:
                    if row["instance"] != instance or row["group"] != group:
                        continue
                    inside = row["end"] if row["side"] == "in" else row["start"]
                    outside = row["start"] if row["side"] == "in" else row["end"]
                    if not inside.startswith(instance + "/") or outside.startswith("u_engine"):
                        continue
                    engine_clock = clock_at(arrivals, inside)
                    inner.append(engine_clock - means[instance])
                    slacks.append(number(row["slack"]))
                    if is_port(outside):
                        continue
                    top_clock = clock_at(arrivals, outside)
                    skews.append(top_clock - engine_clock)
                    relative.append(top_clock - means[instance])
                if not inner:
                    rows.append([mode, instance, group, 0, "-", "-", "-", "-", "-", "-", "-"])
                    continue
                low, high = (f"{min(skews):.1f}", f"{max(skews):.1f}") if skews else ("port", "port")
                top_low, top_high = (f"{min(relative):.1f}", f"{max(relative):.1f}") if relative else ("-", "-")
                rows.append([mode, instance, group, len(inner), low, high, top_low, top_high,
                             f"{min(inner):.1f}", f"{max(inner):.1f}", f"{min(slacks):.1f}"])
        text.append(f"\nengine mean register clock arrival, {mode}: "
                    + ", ".join(f"{name} {value:.1f}" for name, value in means.items()) + "\n")
    text.append("\nPort register skew at FF (ps)\n\n")
    text.append(table(["mode", "instance", "ports", "paths", "skew min", "skew max", "top vs mean min",
                       "top vs mean max", "engine vs mean min", "engine vs mean max", "worst hold"], rows))

    with open(args.report, "w") as stream:
        stream.write("".join(text))
    print("".join(text))


if __name__ == "__main__":
    main()
