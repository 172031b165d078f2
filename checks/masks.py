import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

from reporting import CannotRun, run

PURPOSES = ("drawing", "pin", "label", "net", "blockage")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LAYER_FILES = [os.path.join(FLOW_HOME, "platforms/asap7/KLayout", name) for name in ("asap7.lyp", "asap7.lyt")]
EXAMPLES = 10


def read_layer_names(paths):
    """(layer, datatype) to (mask, purpose), the first file that names a number winning."""
    names = {}
    for path in paths:
        if not os.path.exists(path):
            raise CannotRun(f"missing layer file {path}")
        try:
            root = ElementTree.parse(path).getroot()
        except ElementTree.ParseError as error:
            raise CannotRun(f"{path} is not readable XML: {error}")
        found = {}
        if root.tag == "layer-properties":
            for entry in root.iter("properties"):
                source = re.fullmatch(r"(\d+)/(\d+)@\d+", (entry.findtext("source") or "").strip())
                words = re.sub(r"^\s*\d+\s*/\s*\d+", "", entry.findtext("name") or "").split()
                if not source or not words:
                    continue
                purpose = words.pop().lower() if len(words) > 1 and words[-1].lower() in PURPOSES else "drawing"
                found[int(source.group(1)), int(source.group(2))] = (" ".join(words), purpose)
        elif root.tag == "technology":
            for layer_map in root.iter("layer-map"):
                for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", layer_map.text or ""):
                    mask, _, purpose = name.partition(".")
                    found[int(layer), int(datatype)] = (mask, purpose.lower() or "drawing")
        else:
            raise CannotRun(f"{path} is neither a layer properties file nor a technology file")
        if not found:
            raise CannotRun(f"{path} names no GDS layer")
        for key, name in found.items():
            names.setdefault(key, name)
    return names


def shape_key(shape):
    if shape.is_box():
        return "box", shape.box
    if shape.is_path():
        return "path", shape.path
    if shape.is_polygon() or shape.is_simple_polygon():
        return "polygon", shape.polygon
    if shape.is_text():
        return "text", shape.text
    raise CannotRun(f"unexpected shape {shape}")


def read_gds(path, database):
    if not os.path.exists(path):
        raise CannotRun(f"missing GDS {path}")
    layout = database.Layout()
    layout.read(path)
    if layout.cells() == 0:
        raise CannotRun(f"{path} holds no cell")
    layers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
              for index in layout.layer_indexes()}
    cell_names = {cell.cell_index(): cell.name for cell in layout.each_cell()}

    cells = {}
    for cell in layout.each_cell():
        shapes = {}
        for index, layer in layers.items():
            found = collections.Counter(shape_key(shape) for shape in cell.shapes(index).each())
            if found:
                shapes[layer] = found
        instances = collections.Counter()
        for instance in cell.each_inst():
            array = instance.cell_inst
            key = (cell_names[array.cell_index], str(array.cplx_trans if array.is_complex() else array.trans))
            if array.is_regular_array():
                key += (str(array.a), str(array.b), array.na, array.nb)
            instances[key] += 1
        cells[cell.name] = {"shapes": shapes, "instances": instances}

    # layers of each cell with its children
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        held = set(cells[cell.name]["shapes"])
        for child in cell.each_child_cell():
            held |= cells[cell_names[child]]["held"]
        cells[cell.name]["held"] = held
    tops = [cell.name for cell in layout.top_cells()]
    return {"cells": cells, "layers": set(layers.values()), "tops": tops}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="GDS of the changed layout")
    parser.add_argument("--reference", required=True, help="GDS of the layout that it was changed from")
    parser.add_argument("--allowed", nargs="+", required=True, metavar="MASK", help="masks that may change")
    parser.add_argument("--layers", nargs="+", default=LAYER_FILES,
                        help="KLayout layer properties and technology files that name the GDS layers")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    cannot_run = []

    def body(report):
        try:
            import klayout.db as database
        except ImportError as error:
            raise CannotRun(f"no klayout module in {sys.executable}: {error}")
        names = read_layer_names(args.layers)
        masks = {mask for mask, _ in names.values()}
        unknown = [mask for mask in args.allowed if mask not in masks]
        if unknown:
            raise CannotRun(f"allowed mask {' '.join(unknown)} is in no layer file")
        changed = read_gds(args.gds, database)
        reference = read_gds(args.reference, database)
        unnamed = sorted((changed["layers"] | reference["layers"]) - set(names))
        if unnamed:
            raise CannotRun("GDS layer " + ", ".join(f"{layer}/{datatype}" for layer, datatype in unnamed)
                            + " has no name in " + " ".join(args.layers))

        def label(layer):
            mask, purpose = names[layer]
            return f"{mask} {purpose}"

        report.add(f"GDS {args.gds}: {len(changed['cells'])} cells, top {' '.join(changed['tops'])}")
        report.add(f"reference {args.reference}: {len(reference['cells'])} cells, top {' '.join(reference['tops'])}")
        report.add("layer names " + " ".join(args.layers))
        report.add("allowed masks " + " ".join(args.allowed))
        only_changed = sorted(set(changed["cells"]) - set(reference["cells"]))
        only_reference = sorted(set(reference["cells"]) - set(changed["cells"]))
        if only_changed:
            report.add(f"cells only in the GDS: {len(only_changed)}, " + " ".join(only_changed[:EXAMPLES]))
        if only_reference:
            report.add(f"cells only in the reference: {len(only_reference)}, " + " ".join(only_reference[:EXAMPLES]))
        if changed["tops"] != reference["tops"]:
            report.miss(f"the top cell is {' '.join(changed['tops'])} in the GDS and "
                        f"{' '.join(reference['tops'])} in the reference")

        # shapes, layer by layer
        empty = {"shapes": {}, "instances": collections.Counter(), "held": set()}
        layers = collections.defaultdict(lambda: {"added": 0, "removed": 0, "instances": 0, "cells": set(),
                                                  "shape cells": set()})
        instance_changes = []
        for name in sorted(set(changed["cells"]) | set(reference["cells"])):
            new = changed["cells"].get(name, empty)
            old = reference["cells"].get(name, empty)
            for layer in set(new["shapes"]) | set(old["shapes"]):
                added = new["shapes"].get(layer, collections.Counter()) - old["shapes"].get(layer, collections.Counter())
                removed = old["shapes"].get(layer, collections.Counter()) - new["shapes"].get(layer, collections.Counter())
                if added or removed:
                    layers[layer]["added"] += sum(added.values())
                    layers[layer]["removed"] += sum(removed.values())
                    layers[layer]["cells"].add(name)
                    layers[layer]["shape cells"].add(name)

            # Vias are placed as instances of via cells, so an instance added or removed counts as a change
            # of every layer that its cell holds.
            added = new["instances"] - old["instances"]
            removed = old["instances"] - new["instances"]
            children = collections.defaultdict(lambda: [0, 0, set(), []])
            for side, found, source in ((0, added, changed), (1, removed, reference)):
                for key, count in found.items():
                    child = children[key[0]]
                    child[side] += count
                    child[2] |= source["cells"][key[0]]["held"]
                    child[3].append(("added" if side == 0 else "removed", key[1:], count))
            for child, (plus, minus, held, seen) in sorted(children.items()):
                for layer in held:
                    layers[layer]["instances"] += plus + minus
                    layers[layer]["cells"].add(name)
                instance_changes.append((name, child, plus, minus, sorted({names[layer][0] for layer in held}), seen))

        rows = [[label(layer), f"{layer[0]}/{layer[1]}", entry["added"], entry["removed"], entry["instances"],
                 " ".join(sorted(entry["cells"])[:EXAMPLES]) + (" ..." if len(entry["cells"]) > EXAMPLES else "")]
                for layer, entry in sorted(layers.items(), key=lambda item: (label(item[0]), item[0]))]
        report.add("")
        if rows:
            report.table(["layer", "GDS", "shapes added", "shapes removed", "instances changed", "cells"], rows)
        else:
            report.add("no layer changed")

        if instance_changes:
            report.add("")
            report.table(["cell", "instance of", "added", "removed", "masks held"],
                         [[name, child, plus, minus, " ".join(held)] for name, child, plus, minus, held, _ in instance_changes])
        for name, child, plus, minus, held, seen in instance_changes:
            outside = [mask for mask in held if mask not in args.allowed]
            if held and not outside:
                continue
            report.miss(f"{name}: instances of {child} changed ({plus} added, {minus} removed), a change of "
                        + (" ".join(outside) if held else "a cell without shapes"))
            report.add("")
            report.add(f"{name}, instances of {child}:")
            for side, key, count in seen[:EXAMPLES]:
                report.add(f"  {side} at {' '.join(str(part) for part in key)}" + (f" ({count} times)" if count > 1 else ""))
            if len(seen) > EXAMPLES:
                report.add(f"  and {len(seen) - EXAMPLES} more")

        changed_masks = sorted({names[layer][0] for layer in layers})
        report.add("")
        report.add("changed masks: " + (" ".join(changed_masks) or "none"))
        outside = [mask for mask in changed_masks if mask not in args.allowed]
        report.add("changed masks outside the allowed list: " + (" ".join(outside) or "none"))
        for layer, entry in sorted(layers.items()):
            if names[layer][0] in outside and (entry["added"] or entry["removed"]):
                report.miss(f"{label(layer)} ({layer[0]}/{layer[1]}) changed: {entry['added']} shapes added, "
                            f"{entry['removed']} removed, in " + " ".join(sorted(entry["shape cells"])[:EXAMPLES]))

    def guarded(report):
        try:
            body(report)
        except Exception:
            cannot_run.append(True)
            raise

    status = run("Mask changes", args.report, guarded)
    return 2 if cannot_run else status


if __name__ == "__main__":
    sys.exit(main())
