import argparse
import collections
import math
import os
import re
import sys

from layout import read_def, read_lef
from reporting import CannotRun, run

TOLERANCE_UM = 0.0005
FIELDS = ["cluster", "cell", "master", "x_um", "y_um", "orient"]
STATES = ("spare", "used")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
REGISTERS = ("DFF", "SDF", "DHL", "DLL")
PHYSICAL = ("TAP", "FILL", "DECAP")
PORT = "PIN"
ID_BITS = 8
ID_CELL = "u_ring_node.gen_id[{bit}].u_id_bit.u_{side}"
ID_MASTERS = {"high": ("TIEHIx1_ASAP7_75t_R", "H"), "low": ("TIELOx1_ASAP7_75t_R", "L")}

# cluster cells and the tie net of each pin, None for an output
GATES = {"inv_0": ("INVx2", "A"), "inv_1": ("INVx2", "A"), "nand": ("NAND2x1", "A B"), "nor": ("NOR2x1", "A B"),
         "and": ("AND2x2", "A B"), "or": ("OR2x2", "A B"), "ao22": ("AO22x1", "A1 A2 B1 B2"),
         "aoi22": ("AOI22x1", "A1 A2 B1 B2"), "oai22": ("OAI22x1", "A1 A2 B1 B2"), "xor": ("XOR2x1", "A B"),
         "buf": ("BUFx4", "A")}
CLUSTER = {"tie_high": ("TIEHIx1", {"H": "high"}), "tie_low": ("TIELOx1", {"L": "low"}),
           "scan_flop": ("SDFHx1", {"CLK": "low", "D": "low", "SI": "low", "SE": "low", "QN": None}),
           "reset_flop": ("DFFASRHQNx1", {"CLK": "low", "D": "low", "SETN": "high", "RESETN": "high", "QN": None}),
           "reset_flop_scan_mux": ("AO22x1", {"A1": "low", "A2": "low", "B1": "low", "B2": "low", "Y": None})}
CLUSTER.update({role: (cell, {**dict.fromkeys(inputs.split(), "high"), "Y": None})
                for role, (cell, inputs) in GATES.items()})
CLUSTER = {role: (cell + "_ASAP7_75t_R", pins) for role, (cell, pins) in CLUSTER.items()}
TIES = {"high": "tie_high", "low": "tie_low"}


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def read_record(path):
    if not os.path.exists(path):
        raise CannotRun(f"missing record {path}")
    lines = open(path).read().splitlines()
    header = lines[0].split("\t") if lines else []
    if header not in (FIELDS, FIELDS + ["state"]):
        raise CannotRun(f"{path}: the first line is not the header {' '.join(FIELDS)}, with or without state")
    cells = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(header) == len(FIELDS):
            fields.append("spare")
        try:
            cluster, cell, master, x, y, orient, state = fields
            x, y = float(x), float(y)
        except ValueError:
            raise CannotRun(f"{path} line {number} is unparsed: {line!r}")
        if not re.fullmatch(r"\d+|id", cluster) or orient not in ORIENTS or not cell or not master \
                or state not in STATES:
            raise CannotRun(f"{path} line {number} is unparsed: {line!r}")
        if plain(cell) in cells:
            raise CannotRun(f"{path} line {number} records {cell} again")
        cells[plain(cell)] = {"cluster": cluster if cluster == "id" else int(cluster), "master": master,
                              "place": (x, y, orient), "used": state == "used"}
    if not any(entry["cluster"] != "id" for entry in cells.values()):
        raise CannotRun(f"{path} records no spare cell")
    return cells


def read_nets(path):
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", open(path).read(), re.M | re.S)
    if not section:
        raise CannotRun(f"{path} has no NETS section")
    nets = {}
    for entry in section.group(2).split(";"):
        head = re.split(r"\s\+\s", entry.strip(), maxsplit=1)[0]
        if not head:
            continue
        match = re.fullmatch(r"- (\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)", head)
        if not match:
            raise CannotRun(f"{path}: unparsed net: {head[:80]}")
        nets[match.group(1)] = [(plain(instance), pin)
                                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
    if len(nets) != int(section.group(1)):
        raise CannotRun(f"{path}: {len(nets)} nets read, {section.group(1)} declared")
    pins = collections.defaultdict(dict)
    for net, connections in nets.items():
        for instance, pin in connections:
            pins[instance][pin] = net
    return nets, pins


def read_id(path):
    if not os.path.exists(path):
        raise CannotRun(f"missing ID file {path}")
    lines = [line.strip() for line in open(path).read().splitlines() if line.strip()]
    match = re.fullmatch(r"id\s+0[xX]([0-9A-Fa-f]{1,2})", lines[0]) if len(lines) == 1 else None
    if not match:
        raise CannotRun(f"{path} does not hold the one line 'id 0xNN'")
    return int(match.group(1), 16)


def box(place, master):
    x, y, orient = place
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def centre(area):
    return ((area[0] + area[2]) / 2, (area[1] + area[3]) / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the level")
    parser.add_argument("--design", required=True, help="design name that the DEF must hold")
    parser.add_argument("--record", required=True, help="the flow's spare record (tab-separated)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--distance", type=float, required=True,
                        help="um from every register to the nearest cluster centre, at most")
    parser.add_argument("--width", type=float, required=True, help="um of a cluster's width, at most")
    parser.add_argument("--halo", type=float, required=True, help="um kept clear around every macro")
    parser.add_argument("--between-columns", action="store_true",
                        help="clusters must lie wholly between two macro columns")
    parser.add_argument("--near", nargs=3, action="append", default=[], metavar=("PREFIX", "DISTANCE", "COUNT"),
                        help="COUNT cluster centres, at least, within DISTANCE um of the centroid of the "
                             "registers named PREFIX...")
    parser.add_argument("--share", nargs=2, type=float, default=[1.5, 3.0], metavar=("LOW", "HIGH"),
                        help="percent of standard cells without taps, fill and decap")
    parser.add_argument("--id", action="store_true", help="check the ring node's ID tie pairs")
    expected_id = parser.add_mutually_exclusive_group()
    expected_id.add_argument("--id-value", type=lambda text: int(text, 0))
    expected_id.add_argument("--id-file", help="file holding the one line 'id 0xNN'")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if args.id and args.id_value is None and args.id_file is None:
        parser.error("--id needs --id-value or --id-file")

    def body(report):
        masters, sites = read_lef(args.lef)
        design = read_def(args.def_path)
        if design["name"] != args.design:
            raise CannotRun(f"{args.def_path} holds {design['name']}, not {args.design}")
        record = read_record(args.record)
        nets, pins = read_nets(args.def_path)
        id_value = read_id(args.id_file) if args.id and args.id_file else args.id_value
        names = {plain(instance): instance for instance in design["components"]}

        def master(name):
            if name not in masters:
                raise CannotRun(f"master {name} is in no LEF")
            return masters[name]

        def placed(cell):
            instance = names[cell]
            place = design["places"].get(instance)
            if place is None:
                raise CannotRun(f"{cell} is not placed in the DEF")
            return place, box(place[1:], master(design["components"][instance]))

        for name, table in CLUSTER.values():
            if master(name)["signals"] != len(table):
                raise CannotRun(f"{name} has {master(name)['signals']} signal pins in the LEF, the spare "
                                f"table {len(table)}")
        report.add(f"DEF {args.def_path}")
        report.add(f"record {args.record}")
        used = sorted(cell for cell, entry in record.items() if entry["used"] and entry["cluster"] != "id")
        report.add(f"cells marked used: {len(used)} of {sum(entry['cluster'] != 'id' for entry in record.values())}")
        if args.id and args.id_file:
            report.add(f"ID file {args.id_file}")

        # record against the DEF
        missing = []
        for cell, entry in record.items():
            if cell not in names:
                missing.append(cell)
                continue
            name = design["components"][names[cell]]
            place = design["places"].get(names[cell])
            if name != entry["master"]:
                report.miss(f"{cell} is a {name} in the DEF, recorded as {entry['master']}")
            if place is None or place[0] != "FIXED":
                report.miss(f"{cell} is {place[0] if place else 'unplaced'} in the DEF, not FIXED")
            x, y, orient = entry["place"]
            if place and (abs(place[1] - x) > TOLERANCE_UM or abs(place[2] - y) > TOLERANCE_UM or place[3] != orient):
                report.miss(f"{cell} has moved off its place, to {place[1]:.3f} {place[2]:.3f} {place[3]} in the "
                            f"DEF from {x:.3f} {y:.3f} {orient} in the record")
        if missing:
            report.miss(f"{len(missing)} recorded cells are missing from the DEF, such as "
                        + ", ".join(sorted(missing)[:3]))
        spare_cells = {cell for cell in names if cell.startswith("spare_")}
        extra = sorted(spare_cells - set(record))
        if extra:
            report.miss(f"{len(extra)} spare cells in the DEF are not recorded, such as " + ", ".join(extra[:3]))
        for cell in sorted(spare_cells | {cell for cell, entry in record.items() if entry["cluster"] != "id"}):
            name = design["components"][names[cell]] if cell in names else record[cell]["master"]
            if name.startswith("HB") or name.endswith("_SL"):
                report.miss(f"spare {cell} is a {name}, a delay or SLVT cell")

        # cluster contents
        clusters = collections.defaultdict(dict)
        for cell, entry in record.items():
            if entry["cluster"] == "id":
                continue
            roles = clusters[entry["cluster"]]
            match = re.fullmatch(r"spare_(\d+)_(\w+)", cell)
            if not match or int(match.group(1)) != entry["cluster"] or match.group(2) not in CLUSTER:
                report.miss(f"cluster {entry['cluster']} holds {cell}, which is none of its cells")
                continue
            roles[match.group(2)] = cell
            if entry["master"] != CLUSTER[match.group(2)][0]:
                report.miss(f"{cell} is recorded as a {entry['master']}, not a {CLUSTER[match.group(2)][0]}")
        for number, roles in sorted(clusters.items()):
            lacking = [f"spare_{number}_{role}" for role in CLUSTER if role not in roles]
            if lacking:
                report.miss(f"cluster {number} lacks " + ", ".join(lacking))

        # tie connections
        cluster_ties = {}
        for number, roles in sorted(clusters.items()):
            ties = cluster_ties[number] = {}
            for tie, role in TIES.items():
                cell = roles.get(role)
                pin = next(iter(CLUSTER[role][1]))
                ties[tie] = pins[cell].get(pin) if cell in names else None
                needed = any(not record[other]["used"] and tie in CLUSTER[other_role][1].values()
                             for other_role, other in roles.items() if other_role not in TIES.values())
                if cell in names and ties[tie] is None and (not record[cell]["used"] or needed):
                    report.miss(f"{cell} {pin} drives no net")
            if ties["high"] and ties["high"] == ties["low"]:
                report.miss(f"cluster {number} has one net, {ties['high']}, on both ties")
            for role, cell in roles.items():
                if cell not in names:
                    continue
                table = CLUSTER[role][1]
                for pin, net in sorted(pins[cell].items()):
                    if pin not in table:
                        report.miss(f"{cell} {pin} is on {net}, and the cell has no such signal pin")
                if record[cell]["used"]:
                    continue
                for pin, tie in table.items():
                    net = pins[cell].get(pin)
                    if tie is None and net and len(nets[net]) > 1:
                        report.miss(f"{cell} {pin} is an output on {net}, which has {len(nets[net]) - 1} other pins")
                    elif tie and role not in TIES.values() and ties[tie] and net != ties[tie]:
                        report.miss(f"{cell} {pin} is on {net or 'no net'}, not on the cluster's tie-{tie} net "
                                    f"{ties[tie]}")
            for tie, net in ties.items():
                if roles.get(TIES[tie]) in record and record[roles[TIES[tie]]]["used"]:
                    continue
                for instance, pin in nets.get(net, []):
                    if instance == PORT:
                        report.miss(f"tie-{tie} net {net} of cluster {number} reaches the port {pin}")
                    elif not instance.startswith(f"spare_{number}_"):
                        report.miss(f"tie-{tie} net {net} of cluster {number} reaches {instance} {pin}")

        # used cells
        rows = []
        for number, roles in sorted(clusters.items()):
            for role, cell in sorted(roles.items(), key=lambda item: item[1]):
                if cell not in names or not record[cell]["used"]:
                    continue
                table = CLUSTER[role][1]
                outputs = [pin for pin, tie in table.items() if tie is None or role in TIES.values()]
                moved = [pin for pin, tie in table.items()
                         if pin not in outputs and pins[cell].get(pin) != cluster_ties[number][tie]]
                loads = sum(len(nets[pins[cell][pin]]) - 1 for pin in outputs if pin in pins[cell])
                rows.append([cell, " ".join(moved) or "none", loads])
        if rows:
            report.add("")
            report.table(["used cell", "inputs off their tie", "output loads"], rows)

        # cluster shape and place, from the record
        row_height = {round(y, 3): sites[site][1] for site, _, y, _ in design["rows"]}
        macros = {}
        for instance, name in design["components"].items():
            if master(name)["class"] == "BLOCK":
                if instance not in design["places"]:
                    raise CannotRun(f"macro {instance} is not placed")
                macros[plain(instance)] = box(design["places"][instance][1:], master(name))
        shapes = {}
        rows = []
        for number, roles in sorted(clusters.items()):
            boxes = [box(record[cell]["place"], master(record[cell]["master"])) for cell in roles.values()]
            if not boxes:
                continue
            area = tuple(min(b[axis] for b in boxes) for axis in (0, 1)) + tuple(max(b[axis] for b in boxes)
                                                                               for axis in (2, 3))
            shapes[number] = area
            levels = sorted({round(b[1], 3) for b in boxes})
            rows.append([number, f"{centre(area)[0]:.3f}", f"{centre(area)[1]:.3f}", len(levels), len(boxes),
                         f"{area[2] - area[0]:.3f}"])
            if any(level not in row_height for level in levels):
                report.miss(f"cluster {number} has cells off the rows")
            elif len(levels) > 2 or len(levels) == 2 and \
                    abs(levels[1] - levels[0] - row_height[levels[0]]) > TOLERANCE_UM:
                report.miss(f"cluster {number} takes rows at y " + ", ".join(f"{level:.3f}" for level in levels)
                            + ", not one or two adjacent rows")
            if area[2] - area[0] > args.width + TOLERANCE_UM:
                report.miss(f"cluster {number} is {area[2] - area[0]:.3f} um wide, limit {args.width:g} um")
            for instance, block in macros.items():
                if all(area[axis] < block[axis + 2] + args.halo and block[axis] - args.halo < area[axis + 2]
                       for axis in (0, 1)):
                    report.miss(f"cluster {number} overlaps macro {instance} grown by its {args.halo:g} um halo")
        report.add("")
        report.table(["cluster", "centre x um", "centre y um", "rows", "cells", "width um"], rows)
        report.add("")

        if args.between_columns:
            if not macros:
                raise CannotRun(f"{args.design} has no macros, so no macro columns")
            columns = []
            for block in sorted(macros.values()):
                if columns and block[0] < columns[-1][1]:
                    columns[-1][1] = max(columns[-1][1], block[2])
                else:
                    columns.append([block[0], block[2]])
            gaps = [(west[1], east[0]) for west, east in zip(columns, columns[1:])]
            report.add("between macro columns: " + (", ".join(f"x {west:.3f} to {east:.3f} um" for west, east in gaps)
                                                    or "no gap, one column"))
            for number, area in sorted(shapes.items()):
                if not any(west - TOLERANCE_UM <= area[0] and area[2] <= east + TOLERANCE_UM for west, east in gaps):
                    report.miss(f"cluster {number} (x {area[0]:.3f} to {area[2]:.3f} um) is in a macro column's "
                                "channel, not wholly between the columns")

        # registers
        registers = {}
        for cell, instance in names.items():
            name = design["components"][instance]
            if name.startswith(REGISTERS) and not cell.startswith("spare_"):
                registers[cell] = centre(placed(cell)[1])
        if not registers:
            raise CannotRun(f"{args.design} has no registers")
        centres = {number: centre(area) for number, area in shapes.items()}
        if not centres:
            raise CannotRun(f"{args.record} holds no cluster with a spare cell")
        distances = {cell: min(math.dist(point, middle) for middle in centres.values())
                     for cell, point in registers.items()}
        worst = max(distances, key=distances.get)
        far = [cell for cell, distance in distances.items() if distance > args.distance]
        report.add(f"registers: {len(registers)}, worst {worst} at {distances[worst]:.1f} um from the nearest "
                   f"cluster centre, limit {args.distance:g} um")
        if far:
            report.miss(f"{len(far)} registers lie farther than {args.distance:g} um from every cluster centre, "
                        f"the worst {worst} at {distances[worst]:.1f} um")
        for prefix, reach, count in args.near:
            group = [point for cell, point in registers.items() if cell.startswith(prefix)]
            if not group:
                raise CannotRun(f"no register is named {prefix}...")
            middle = (sum(x for x, _ in group) / len(group), sum(y for _, y in group) / len(group))
            close = [number for number, point in centres.items() if math.dist(point, middle) <= float(reach)]
            report.add(f"{prefix}* registers: {len(group)}, centroid {middle[0]:.3f} {middle[1]:.3f}, clusters "
                       f"within {float(reach):g} um: {' '.join(str(number) for number in close) or 'none'}")
            if len(close) < int(count):
                report.miss(f"{len(close)} cluster centres lie within {float(reach):g} um of the {prefix}* "
                            f"registers' centroid, fewer than {count}")

        # spare share
        cells = [cell for cell, instance in names.items() if master(design["components"][instance])["class"] == "CORE"
                 and not design["components"][instance].startswith(PHYSICAL)]
        spares = [cell for cell in cells if cell.startswith("spare_")]
        share = 100 * len(spares) / len(cells) if cells else 0
        report.add(f"spare share: {len(spares)} spare cells over {len(cells)} standard cells without taps, fill and "
                   f"decap, {share:.2f}% (range {args.share[0]:g} to {args.share[1]:g}%)")
        if not args.share[0] <= share <= args.share[1]:
            report.miss(f"spare share {share:.2f}% is outside {args.share[0]:g} to {args.share[1]:g}%")

        # identification
        recorded = {cell for cell, entry in record.items() if entry["cluster"] == "id"}
        if not args.id:
            if recorded:
                report.miss(f"the record holds {len(recorded)} ID cells, and this level has no ID")
            return
        expected = {ID_CELL.format(bit=bit, side=side) for bit in range(ID_BITS) for side in ID_MASTERS}
        for cell in sorted(expected - recorded):
            report.miss(f"ID cell {cell} is not recorded")
        for cell in sorted(recorded - expected):
            report.miss(f"record holds {cell} as an ID cell")
        value = 0
        rows = []
        for bit in range(ID_BITS):
            pair = {}
            absent = [f"u_{side}" for side in ID_MASTERS if ID_CELL.format(bit=bit, side=side) not in names]
            if absent:
                report.miss(f"ID bit {bit}: {' and '.join(absent)} missing from the DEF")
            for side, (name, pin) in ID_MASTERS.items():
                cell = ID_CELL.format(bit=bit, side=side)
                if cell not in names:
                    continue
                place, area = placed(cell)
                if design["components"][names[cell]] != name or place[0] != "FIXED":
                    report.miss(f"ID bit {bit}: {cell} is a {place[0]} {design['components'][names[cell]]}, "
                                f"not a FIXED {name}")
                net = pins[cell].get(pin)
                pair[side] = (place, area, net if net and len(nets[net]) > 1 else None)
            if len(pair) < 2:
                rows.append([bit, "", "", "", "pair incomplete"])
                value = None
                continue
            (high, high_box, high_net), (low, low_box, low_net) = pair["high"], pair["low"]
            abutting = min(abs(high_box[2] - low_box[0]), abs(low_box[2] - high_box[0])) <= TOLERANCE_UM
            if abs(high[2] - low[2]) > TOLERANCE_UM or high[3] != low[3] or not abutting:
                report.miss(f"ID bit {bit}: the pair is not in one row, with one orientation, abutting")
            driven = "u_high" if high_net and not low_net else "u_low" if low_net and not high_net else None
            rows.append([bit, f"{high[1]:.3f} {high[2]:.3f} {high[3]}", f"{low[1]:.3f} {low[2]:.3f} {low[3]}",
                         f"{driven} ({high_net or low_net})" if driven else "both" if high_net else "neither",
                         "" if driven is None else int(driven == "u_high")])
            if driven is None:
                report.miss(f"ID bit {bit}: {'both' if high_net else 'neither'} of the pair drives a loaded net")
                value = None
            elif value is not None:
                value |= (driven == "u_high") << bit
        report.add("")
        report.table(["ID bit", "u_high", "u_low", "drives", "value"], rows)
        if value is None:
            report.add(f"ID value: unread, expected 0x{id_value:02X}")
        else:
            report.add(f"ID value: 0x{value:02X}, expected 0x{id_value:02X}")
            if value != id_value:
                report.miss(f"the ID ties encode 0x{value:02X}, not 0x{id_value:02X}")

    return run(f"Spare cells of {args.design}", args.report, body)


if __name__ == "__main__":
    sys.exit(main())
