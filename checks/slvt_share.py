import argparse
import sys

from layout import engine_count, read_def, read_lef, standard_cells
from reporting import run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--suffix", required=True, help="master name ending of the SLVT flavour")
    parser.add_argument("--limit", type=float, required=True, help="percent of the standard cells")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    def body(report):
        masters, _ = read_lef(args.lef)
        engine = read_def(args.engine_def)
        top = read_def(args.top_def)
        copies = engine_count(top, args.instances)
        report.add(f"SLVT cells (*{args.suffix}) over standard cells, counted by instance. Taps, fill and "
                   "decap are not counted on either side, since fill comes in every flavour.")
        report.add("")

        counts = {}
        for design in (engine, top):
            logic, physical = standard_cells(design, masters)
            slvt = sum(1 for name in logic.values() if name.endswith(args.suffix))
            counts[design["name"]] = (slvt, len(logic), len(physical))
        block = [copies * counts[engine["name"]][index] + counts[top["name"]][index] for index in range(3)]
        rows = []
        for label, (slvt, cells, physical) in (("pcl_engine", counts[engine["name"]]),
                                               ("pcl_top own cells", counts[top["name"]]),
                                               (f"block ({copies} engines and top)", block)):
            share = 100 * slvt / cells if cells else 0.0
            rows.append([label, slvt, cells, f"{share:.2f}%", physical])
        report.table(["level", "SLVT", "standard cells", "share", "taps, fill, decap left out"], rows)
        share = 100 * block[0] / block[1] if block[1] else 0.0
        if not block[1]:
            report.miss("no standard cells found")
        if share > args.limit:
            report.miss(f"SLVT cells are {share:.2f}% of the block's standard cells, limit {args.limit:g}%")
        report.add(f"limit: at most {args.limit:g}% over the whole block")

    return run("SLVT share", args.report, body)


if __name__ == "__main__":
    sys.exit(main())
