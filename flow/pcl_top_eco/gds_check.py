import argparse
import sys

import klayout.db as db


def shape_counts(cell):
    counts = {}
    layout = cell.layout()
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--tolerance", type=float, default=0.02)
    parser.add_argument("--slack", type=int, default=200)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    reference = db.Layout()
    reference.read(args.reference)
    faults = []

    # The platform's SRAM views are empty stubs, as in the start, so only new empty cells count.
    stubs = {cell.name for cell in reference.each_cell() if cell.is_empty()}
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in stubs)
    if empty:
        faults.append(f"{len(empty)} empty cells: {' '.join(empty[:20])}")
    print(f"empty in both: {' '.join(sorted(stubs))}")

    # Below the top cell nothing may change: the cells of the start come through whole, and the
    # macros (the engines with their SRAMs) keep their instances.
    for cell in reference.each_cell():
        if cell.name == args.top:
            continue
        merged = layout.cell(cell.name)
        if merged is None:
            faults.append(f"{cell.name} is missing")
        elif shape_counts(merged) != shape_counts(cell) or merged.child_instances() != cell.child_instances():
            faults.append(f"{cell.name} differs from the reference")
    print(f"cells: {layout.cells()} (reference {reference.cells()})")

    macro_tops = []
    for path in args.macro:
        macro = db.Layout()
        macro.read(path)
        macro_tops.extend(cell.name for cell in macro.top_cells())

    # The edit adds a few wires and vias, so each layer of the top cell stays close to the start.
    top = layout.cell(args.top)
    reference_top = reference.cell(args.top)
    if top is None or reference_top is None:
        faults.append(f"no top cell {args.top}")
    else:
        counts = shape_counts(top)
        reference_counts = shape_counts(reference_top)
        print(f"{'layer':>10} {'reference':>10} {'now':>10}")
        for key in sorted(set(counts) | set(reference_counts)):
            before = reference_counts.get(key, 0)
            after = counts.get(key, 0)
            print(f"{key[0]:>6}/{key[1]:<3} {before:>10} {after:>10}")
            if abs(after - before) > args.tolerance * before + args.slack:
                faults.append(f"layer {key[0]}/{key[1]}: {after} shapes against {before}")
        children = {}
        for instance in top.each_inst():
            name = layout.cell(instance.cell_index).name
            children[name] = children.get(name, 0) + instance.size()
        reference_children = {}
        for instance in reference_top.each_inst():
            name = reference.cell(instance.cell_index).name
            reference_children[name] = reference_children.get(name, 0) + instance.size()
        print(f"{'cell':>34} {'reference':>10} {'now':>10}")
        for name in sorted(set(children) | set(reference_children)):
            before = reference_children.get(name, 0)
            after = children.get(name, 0)
            if before != after:
                print(f"{name:>34} {before:>10} {after:>10}")
            if abs(after - before) > args.tolerance * before + args.slack:
                faults.append(f"{after} instances of {name} against {before}")
        print(f"top instances: {sum(children.values())} (reference {sum(reference_children.values())})")

        for name in macro_tops:
            placed = sum(1 for instance in top.each_inst() if layout.cell(instance.cell_index).name == name)
            before = sum(1 for instance in reference_top.each_inst()
                         if reference.cell(instance.cell_index).name == name)
            print(f"{name}: {placed} in the top cell (reference {before})")
            if placed != before or not placed:
                faults.append(f"{placed} instances of {name} against {before}")

    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        sys.exit(1)
    print("gds check passed")


if __name__ == "__main__":
    main()
