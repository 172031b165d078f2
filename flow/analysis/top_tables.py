import argparse
import math
import os
import statistics
import sys

from hold_tables import number, percentile, read_tsv, table

ESTIMATES = (("placement", "placement"), ("global_route", "global route"))
CLASSES = ("scan hop", "functional", "input port", "engine pin", "output port")
LIMIT = 30.0
BINS = (0.0, 25.0, 50.0, 100.0, 150.0, math.inf)


def endpoint_class(row):
    if "pcl_engine" in (row["start_master"], row["master"]):
        return "engine pin"
    if row["start_master"] == "port":
        return "input port"
    if row["master"] == "port":
        return "output port"
    return "scan hop" if row["scan"] == "1" else "functional"


def summary(values):
    if not values:
        return [0, "-", "-", "-", "-"]
    return [len(values), f"{max(values):.1f}", f"{percentile(values, 0.999):.1f}",
            f"{percentile(values, 0.99):.1f}", f"{statistics.median(values):.1f}"]


def by_endpoint(path):
    rows = {}
    for row in read_tsv(path):
        if row["endpoint"] in rows:
            sys.exit(f"{path}: {row['endpoint']} twice")
        rows[row["endpoint"]] = row
    return rows


def bin_name(low, high):
    return f"over {low:.0f}" if high == math.inf else f"{low:.0f} to {high:.0f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--far", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    extracted = by_endpoint(os.path.join(args.out, "signoff.tsv"))
    estimated = {name: by_endpoint(os.path.join(args.out, f"{name}.tsv")) for name, _ in ESTIMATES}
    timed = {name: row for name, row in extracted.items() if row["slack"] not in ("inf", "-inf")}
    for name, rows in estimated.items():
        missing = [endpoint for endpoint in timed if endpoint not in rows]
        if missing:
            sys.exit(f"{name}: {len(missing)} extracted endpoints not timed, first {missing[0]}")
    unknown = [row["endpoint"] for row in timed.values() if row["start_master"] == "port" and row["distance"] == "-"
               and row["master"] != "port"]
    if unknown:
        sys.exit(f"port paths without a distance, first {unknown[0]}")

    def error(name, endpoint):
        return number(estimated[name][endpoint]["slack"]) - number(timed[endpoint]["slack"])

    text = []

    # estimate against extraction by class
    rows = []
    for name, label in ESTIMATES:
        for kind in CLASSES + ("every endpoint",):
            for limit in (math.inf, LIMIT):
                values = [error(name, endpoint) for endpoint, row in timed.items()
                          if kind in ("every endpoint", endpoint_class(row)) and number(row["slack"]) < limit]
                rows.append([label, kind, "all" if limit == math.inf else f"under {LIMIT:.0f} ps", *summary(values)])
    text.append("Top hold, estimate minus extracted slack at FF (ps), engines as timing views\n\n")
    text.append(table(["estimate", "endpoints", "extracted slack", "count", "max", "99.9%", "99%", "median"], rows))
    rows = []
    for name, label in ESTIMATES:
        for side, key in (("from engine", "start_master"), ("into engine", "master")):
            values = [error(name, endpoint) for endpoint, row in timed.items() if row[key] == "pcl_engine"]
            least = min(number(row["slack"]) for row in timed.values() if row[key] == "pcl_engine")
            rows.append([label, side, *summary(values), f"{least:.1f}"])
    text.append("\nEngine pin paths by direction\n\n")
    text.append(table(["estimate", "paths", "count", "max", "99.9%", "99%", "median", "worst extracted"], rows))

    text.append("\nworst extracted hold by class: " + ", ".join(
        f"{kind} {min(number(row['slack']) for row in timed.values() if endpoint_class(row) == kind):.2f}"
        for kind in CLASSES) + "\n")
    worst = min(timed.values(), key=lambda row: number(row["slack"]))
    text.append(f"\nworst extracted hold: {worst['slack']} ps at {worst['endpoint']} from {worst['start']}\n")
    for name, label in ESTIMATES:
        least = min(estimated[name].values(), key=lambda row: number(row["slack"]))
        text.append(f"worst {label} hold: {least['slack']} ps at {least['endpoint']}\n")

    # port paths by distance
    # scan_en reaches its pins through a buffer tree, so its paths are kept apart from the data inputs.
    rows = []
    for group in ("data inputs", "scan_en"):
        ports = [row for row in timed.values() if row["start_master"] == "port" and row["master"] != "port"
                 and (row["start"] == "scan_en") == (group == "scan_en")]
        for low, high in zip(BINS, BINS[1:]):
            members = [row for row in ports if low <= number(row["distance"]) < high]
            if not members:
                continue
            line = [group, bin_name(low, high), len(members),
                    sum(number(row["slack"]) < LIMIT for row in members)]
            for name, _ in ESTIMATES:
                values = [error(name, row["endpoint"]) for row in members]
                low_values = [error(name, row["endpoint"]) for row in members if number(row["slack"]) < LIMIT]
                line += [f"{statistics.median(values):.1f}", f"{max(values):.1f}",
                         f"{max(low_values):.1f}" if low_values else "-"]
            line.append(f"{min(number(row['slack']) for row in members):.1f}")
            rows.append(line)
    text.append("\nTop input port paths by port distance (um), estimate minus extracted slack (ps)\n\n")
    text.append(table(["ports", "distance", "count", f"under {LIMIT:.0f} ps", "placement median", "placement max",
                       f"placement max under {LIMIT:.0f}", "global route median", "global route max",
                       f"global route max under {LIMIT:.0f}", "worst extracted"], rows))

    # where the error of the far data inputs lies
    # Launch is the arrival at the port, set by the reference register's clock; the data part is the
    # path from port to pin; the capture part is the hold requirement, counted so that a later capture
    # clock in the estimate makes the total smaller.
    rows = []
    for group, test in (("data inputs", lambda row: row["start"] != "scan_en"),
                        ("scan_en", lambda row: row["start"] == "scan_en")):
        for side, near in ((f"under {args.far:.0f} um", True), (f"over {args.far:.0f} um", False)):
            members = [row for row in timed.values() if row["start_master"] == "port" and row["master"] != "port"
                       and test(row) and (number(row["distance"]) <= args.far) == near]
            if not members:
                continue
            for name, label in ESTIMATES:
                launch, data, capture, total = [], [], [], []
                for row in members:
                    other = estimated[name][row["endpoint"]]
                    launch.append(number(other["launch"]) - number(row["launch"]))
                    data.append((number(other["arrival"]) - number(other["launch"]))
                                - (number(row["arrival"]) - number(row["launch"])))
                    required = number(row["arrival"]) - number(row["slack"])
                    other_required = number(other["arrival"]) - number(other["slack"])
                    capture.append(required - other_required)
                    total.append(error(name, row["endpoint"]))
                rows.append([group, side, label, len(members)]
                            + [f"{statistics.median(values):.1f}" for values in (launch, data, capture, total)]
                            + [f"{max(total):.1f}"])
    text.append("\nTop input port paths, parts of the estimate error (ps, medians unless named)\n\n")
    text.append(table(["ports", "distance", "estimate", "count", "launch", "data path", "capture", "total",
                       "total max"], rows))

    # least-squares slope of the error against distance, data inputs
    rows = []
    members = [row for row in timed.values() if row["start_master"] == "port" and row["master"] != "port"
               and row["start"] != "scan_en"]
    for name, label in ESTIMATES:
        xs = [number(row["distance"]) for row in members]
        ys = [error(name, row["endpoint"]) for row in members]
        mean_x, mean_y = statistics.mean(xs), statistics.mean(ys)
        slope = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys)) / sum((x - mean_x) ** 2 for x in xs)
        rows.append([label, len(members), f"{100 * slope:.1f}", f"{mean_y - slope * mean_x:.1f}"])
    text.append("\nTop data input paths, error against port distance, least squares\n\n")
    text.append(table(["estimate", "count", "ps per 100 um", "ps at 0 um"], rows))

    # far inputs that end under the limit
    rows = []
    for row in sorted(timed.values(), key=lambda row: number(row["slack"])):
        if (row["start_master"] != "port" or row["master"] == "port" or number(row["slack"]) >= LIMIT
                or number(row["distance"]) <= args.far):
            continue
        rows.append([row["start"], row["endpoint"], row["distance"], row["length"], row["slack"]]
                    + [f"{error(name, row['endpoint']):.1f}" for name, _ in ESTIMATES])
    text.append(f"\nTop input port endpoints over {args.far:.0f} um that end under {LIMIT:.0f} ps extracted, "
                f"worst 20 of {len(rows)}\n\n")
    rows = rows[:20]
    text.append(table(["port", "endpoint", "distance (um)", "path length (um)", "extracted",
                       "placement error", "global route error"], rows))

    with open(args.report, "w") as stream:
        stream.write("".join(text))
    print("".join(text))


if __name__ == "__main__":
    main()
