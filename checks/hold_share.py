import argparse
import collections
import re
import sys

from layout import engine_count, read_def, read_lef, standard_cells
from reporting import CannotRun, run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--pattern", required=True, help="regular expression for the leaf names of hold buffers")
    parser.add_argument("--delay-cells", required=True,
                        help="regular expression for the masters of delay cells, which serve hold alone")
    parser.add_argument("--limit", type=float, required=True, help="percent of standard-cell area")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    pattern = re.compile(args.pattern)
    delay_cells = re.compile(args.delay_cells)

    def body(report):
        masters, _ = read_lef(args.lef)
        engine = read_def(args.engine_def)
        top = read_def(args.top_def)
        copies = engine_count(top, args.instances)
        report.add(f"hold buffers: instances whose leaf name matches {args.pattern}, and every delay cell "
                   f"(master matching {args.delay_cells}) whatever its name; standard-cell area without taps, "
                   "fill and decap")
        report.add("")

        figures = {}
        for design in (engine, top):
            logic, _ = standard_cells(design, masters)
            held = [instance for instance in logic if pattern.fullmatch(instance.rsplit("/", 1)[-1])
                    or delay_cells.fullmatch(logic[instance])]
            named = [instance for instance in design["components"]
                     if "hold" in instance.lower() and instance not in held]
            if named:
                report.add(f"{design['name']}: {len(named)} other instances with hold in their name, "
                           f"not counted, such as {named[0]}")
            masters_used = collections.Counter(logic[instance] for instance in held)
            if masters_used:
                report.add(f"{design['name']} hold buffer masters: "
                           + ", ".join(f"{name} {number}" for name, number in sorted(masters_used.items())))
            area = sum(masters[name]["area"] for name in logic.values())
            if area <= 0:
                raise CannotRun(f"{design['name']} has no standard-cell area")
            figures[design["name"]] = (len(held), sum(masters[logic[instance]]["area"] for instance in held), area)
        engine_figures = figures[engine["name"]]
        top_figures = figures[top["name"]]
        block = tuple(copies * engine_value + top_value
                      for engine_value, top_value in zip(engine_figures, top_figures))

        rows = []
        for label, (cells, hold_area, area) in (("pcl_engine", engine_figures), ("pcl_top own cells", top_figures),
                                                (f"block ({copies} engines and top)", block)):
            share = 100 * hold_area / area
            rows.append([label, cells, f"{hold_area:.2f}", f"{area:.2f}", f"{share:.2f}%"])
            # The limit holds at the engine and over the block; the top's own share is reported.
            if label != "pcl_top own cells" and share > args.limit:
                report.miss(f"hold buffers are {share:.2f}% of the standard-cell area of {label}, "
                            f"limit {args.limit:g}%")
        report.add("")
        report.table(["level", "hold buffers", "area um2", "cell area um2", "share"], rows)
        report.add(f"limit: at most {args.limit:g}% at the engine and over the block")

    return run("Hold buffer share", args.report, body)


if __name__ == "__main__":
    sys.exit(main())
