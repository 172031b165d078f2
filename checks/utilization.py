import argparse
import sys

from layout import core_box, read_def, read_lef, standard_cells
from reporting import CannotRun, run

TOLERANCE_UM = 0.001


def size(box):
    return box[2] - box[0], box[3] - box[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=6, action="append", required=True,
                        metavar=("DEF", "DIE_WIDTH", "DIE_HEIGHT", "CORE_WIDTH", "CORE_HEIGHT", "NAME"),
                        help="a routed DEF, its planned die and core in um, and its design name")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    def body(report):
        masters, sites = read_lef(args.lef)
        report.add("utilization: standard cells without taps, fill and decap, plus macros, over the core "
                   "(the rows' extent); with taps, fill and decap in brackets")
        report.add("")
        rows = []
        for path, die_width, die_height, core_width, core_height, name in args.level:
            design = read_def(path)
            if design["name"] != name:
                raise CannotRun(f"{path} holds {design['name']}, not {name}")
            die = size(design["die"])
            core = size(core_box(design, sites))
            logic, physical = standard_cells(design, masters)
            logic_area = sum(masters[master]["area"] for master in logic.values())
            physical_area = sum(masters[master]["area"] for master in physical.values())
            macros = [master for master in design["components"].values() if masters[master]["class"] == "BLOCK"]
            macro_area = sum(masters[master]["area"] for master in macros)
            core_area = core[0] * core[1]
            utilization = 100 * (logic_area + macro_area) / core_area
            filled = 100 * (logic_area + physical_area + macro_area) / core_area
            rows.append([name, f"{die[0]:.3f} x {die[1]:.3f}", f"{core[0]:.3f} x {core[1]:.3f}",
                         f"{logic_area:.1f}", f"{physical_area:.1f}", f"{macro_area:.1f} ({len(macros)})",
                         f"{utilization:.1f}% ({filled:.1f}%)"])
            for label, measured, planned in (("die", die, (die_width, die_height)),
                                             ("core", core, (core_width, core_height))):
                planned = tuple(float(value) for value in planned)
                if any(abs(a - b) > TOLERANCE_UM for a, b in zip(measured, planned)):
                    report.miss(f"{name} {label} is {measured[0]:.3f} x {measured[1]:.3f} um, planned "
                                f"{planned[0]:.3f} x {planned[1]:.3f}")
            if "pcl_engine" in masters and name == "pcl_engine":
                view = masters["pcl_engine"]["size"]
                if any(abs(a - b) > TOLERANCE_UM for a, b in zip(view, die)):
                    report.miss(f"the engine's LEF view is {view[0]:.3f} x {view[1]:.3f} um, its die "
                                f"{die[0]:.3f} x {die[1]:.3f}")
        report.table(["level", "die um", "core um", "cells um2", "taps, fill um2", "macros um2",
                      "utilization"], rows)

    return run("Utilization", args.report, body)


if __name__ == "__main__":
    sys.exit(main())
