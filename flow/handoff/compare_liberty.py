import argparse
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
from reporting import CannotRun, run

TOKEN = re.compile(r'[ \t\r\n]+|/\*.*?\*/|\\\r?\n|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+|.', re.S)
SKIPPED = re.compile(r"\s+|/\*.*\*/|\\\r?\n", re.S)
# The writer keeps an arc's early times in a second timing group with an sdf_cond, so sdf_cond
# belongs to the key.
ARC_KEY = ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when")
PIN_NUMBERS = ("capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance", "max_transition")
PIN_WORDS = ("direction", "clock")
TIME_UNITS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1e6}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []


class Reader:
    def __init__(self, path):
        self.path = path
        try:
            self.text = open(path).read()
        except OSError as error:
            raise CannotRun(f"{path}: {error.strerror}")
        self.lines = self.text.split("\n")
        self.tokens = []
        line = 1
        for match in TOKEN.finditer(self.text):
            word = match.group(0)
            if word.startswith("/*") and not word.endswith("*/"):
                self.line = line
                self.fail()
            if not SKIPPED.fullmatch(word):
                self.tokens.append((word, line))
            line += word.count("\n")
        self.position = 0
        self.line = 1

    def fail(self):
        line = self.line
        raise CannotRun(f"{self.path}:{line}: unparsed line: {self.lines[line - 1].strip()}")

    def take(self):
        if self.position == len(self.tokens):
            raise CannotRun(f"{self.path} ends inside the statement of line {self.line}, so it was cut short")
        self.position += 1
        return self.tokens[self.position - 1][0]

    def value(self):
        word = self.take()
        if word in tuple("(){}:;,"):
            self.fail()
        return word[1:-1] if word.startswith('"') else word

    def statement(self, parent):
        self.line = line = self.tokens[self.position][1]
        name = self.take()
        if not re.fullmatch(r"[A-Za-z_][\w.]*", name):
            self.fail()
        separator = self.take()
        if separator == ":":
            parent.simple[name] = self.value()
            if self.take() != ";":
                self.fail()
            return
        if separator != "(":
            self.fail()
        arguments = []
        if self.position < len(self.tokens) and self.tokens[self.position][0] == ")":
            self.take()
        else:
            while True:
                arguments.append(self.value())
                word = self.take()
                if word == ")":
                    break
                if word != ",":
                    self.fail()
        word = self.take()
        if word == ";":
            parent.complex.setdefault(name, []).append(arguments)
        elif word == "{":
            group = Group(name, arguments, line)
            self.body(group)
            parent.groups.append(group)
        else:
            self.fail()

    def body(self, group):
        while True:
            if self.position == len(self.tokens):
                raise CannotRun(f"{self.path} ends inside {group.kind}({','.join(group.names)}) opened at line "
                                f"{group.line}, so it was cut short")
            if self.tokens[self.position][0] == "}":
                self.take()
                return
            self.statement(group)

    def library(self):
        root = Group("", [], 0)
        while self.position < len(self.tokens):
            self.statement(root)
        libraries = [group for group in root.groups if group.kind == "library"]
        if len(root.groups) != 1 or len(libraries) != 1 or root.simple or root.complex:
            raise CannotRun(f"{self.path}: one library group expected at the top level")
        return libraries[0]


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{path}:{line}: {text!r} is not a number")


def unit(text, table, path, what):
    found = re.fullmatch(r"\s*([\d.]+)\s*([A-Za-z]+)\s*", text or "")
    if not found or found.group(2).lower() not in table:
        raise CannotRun(f"{path}: {what} {text!r} not understood")
    return float(found.group(1)) * table[found.group(2).lower()]


class View:
    def __init__(self, path):
        self.path = path
        library = Reader(path).library()
        self.time_unit = library.simple.get("time_unit")
        self.time = unit(self.time_unit, TIME_UNITS, path, "time_unit")
        load = library.complex.get("capacitive_load_unit")
        if not load or len(load[0]) != 2:
            raise CannotRun(f"{path}: no capacitive_load_unit")
        self.capacitance_unit = "".join(load[0])
        self.capacitance = unit(self.capacitance_unit, CAPACITANCE_UNITS, path, "capacitive_load_unit")
        self.attributes = {name: value for name, value in library.simple.items() if name != "comment"}
        self.templates = {}
        for group in library.groups:
            if group.kind.endswith("_template") and group.names:
                self.templates[group.names[0]] = group

        cells = [group for group in library.groups if group.kind == "cell"]
        if len(cells) != 1:
            raise CannotRun(f"{path}: {len(cells)} cell groups, one expected")
        cell = cells[0]
        self.cell = cell.names[0] if cell.names else ""
        if "area" not in cell.simple:
            raise CannotRun(f"{path}: cell {self.cell} has no area")
        self.area = number(cell.simple["area"], path, cell.line)

        # pins, directly in the cell or in its buses
        self.pins = {}
        self.arcs = {}
        for group in cell.groups:
            if group.kind == "pin":
                self.pin(group)
            elif group.kind == "bus":
                for name in group.names:
                    self.timing(name, group)
                for member in group.groups:
                    if member.kind == "pin":
                        self.pin(member)

    def pin(self, group):
        for name in group.names:
            attributes = {}
            for attribute in PIN_WORDS:
                if attribute in group.simple:
                    attributes[attribute] = group.simple[attribute]
            for attribute in PIN_NUMBERS:
                if attribute in group.simple:
                    scale = self.time if "transition" in attribute else self.capacitance
                    attributes[attribute] = number(group.simple[attribute], self.path, group.line) * scale
            self.pins[name] = attributes
            self.timing(name, group)

    def timing(self, pin, group):
        for timing in group.groups:
            if timing.kind != "timing":
                continue
            key = (pin,) + tuple(timing.simple.get(attribute, "") for attribute in ARC_KEY)
            if key in self.arcs:
                raise CannotRun(f"{self.path}:{timing.line}: a second timing group for {describe(key)}")
            self.arcs[key] = {table.kind: self.table(table) for table in timing.groups
                              if "values" in table.complex}

    # Template names are renumbered between releases, so a table is compared on its index values.
    def table(self, group):
        template = group.names[0] if group.names else "scalar"
        variables = ()
        indices = []
        if template != "scalar":
            if template not in self.templates:
                raise CannotRun(f"{self.path}:{group.line}: template {template} is not defined")
            found = self.templates[template]
            variables = tuple(found.simple[f"variable_{axis}"] for axis in (1, 2, 3)
                              if f"variable_{axis}" in found.simple)
            for axis in range(1, len(variables) + 1):
                source = group if f"index_{axis}" in group.complex else found
                if f"index_{axis}" not in source.complex:
                    raise CannotRun(f"{self.path}:{group.line}: no index_{axis} for template {template}")
                text = ",".join(source.complex[f"index_{axis}"][0])
                scale = self.time if "transition" in variables[axis - 1] else \
                    self.capacitance if "capacitance" in variables[axis - 1] else 1.0
                indices.append([float(f"{number(item, self.path, group.line) * scale:.6g}")
                                for item in text.split(",")])
        values = [number(item, self.path, group.line) * self.time
                  for item in ",".join(group.complex["values"][0]).split(",")]
        points = list(itertools.product(*indices))
        if len(points) != len(values):
            raise CannotRun(f"{self.path}:{group.line}: {group.kind} has {len(values)} values for "
                            f"{len(points)} index points")
        return variables, dict(zip(points, values))


def describe(key):
    pin, related, timing_type, sense, condition, when = key
    text = f"{pin} from {related or '-'} {timing_type or '-'}"
    for name, value in (("sense", sense), ("sdf_cond", condition), ("when", when)):
        if value:
            text += f" {name} {value}"
    return text


def bus_of(pin):
    found = re.fullmatch(r"(.*)\[(\d+)\]", pin)
    return (found.group(1), int(found.group(2))) if found else (pin, None)


def ranges(pins):
    bits = {}
    for pin in pins:
        bus, bit = bus_of(pin)
        bits.setdefault(bus, []).append(bit)
    parts = []
    for bus in sorted(bits):
        numbers = sorted((bit for bit in bits[bus] if bit is not None), reverse=True)
        if None in bits[bus]:
            parts.append(bus)
        runs = []
        for bit in numbers:
            if runs and runs[-1][1] == bit + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        parts += [f"{bus}[{high}:{low}]" if high != low else f"{bus}[{high}]" for high, low in runs]
    return ", ".join(parts) if parts else "none"


def change(value):
    return f"{value:+.2f}"


NOTES = {
    "reference only": ("table only in the reference", "tables only in the reference"),
    "new only": ("table only in the new", "tables only in the new"),
    "variables": ("table on other variables", "tables on other variables"),
    "indices": ("table on other indices", "tables on other indices"),
    "disjoint": ("table with no common point", "tables with no common point"),
    "skipped": ("reference entry not compared", "reference entries not compared"),
}


def compare_arc(reference, new):
    """Changes of every entry at the index points both tables share, with counts of what was not compared."""
    changes = []
    notes = dict.fromkeys(NOTES, 0)
    for kind in sorted(set(reference) | set(new)):
        if kind not in new or kind not in reference:
            notes["reference only" if kind not in new else "new only"] += 1
            continue
        (reference_variables, reference_points), (new_variables, new_points) = reference[kind], new[kind]
        if reference_variables != new_variables:
            notes["variables"] += 1
            continue
        common = [point for point in reference_points if point in new_points]
        if len(common) != len(reference_points) or len(common) != len(new_points):
            notes["indices"] += 1
            notes["skipped"] += len(reference_points) - len(common)
            notes["disjoint"] += not common
        changes += [round(new_points[point] - reference_points[point], 6) for point in common]
    return changes, notes


def spelled(notes):
    return ", ".join(f"{count} {NOTES[note][count != 1]}" for note, count in notes.items() if count) or "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="Liberty view of the earlier release")
    parser.add_argument("--new", required=True, help="Liberty view of the same cell in the new release")
    parser.add_argument("--report", required=True)
    parser.add_argument("--label", required=True, help="level and corner, for the summary")
    parser.add_argument("--fail-above", type=float, metavar="PS",
                        help="a miss when any table entry of an arc in both views changes by more than this")
    args = parser.parse_args()

    def body(report):
        reference = View(args.reference)
        new = View(args.new)
        if reference.cell != new.cell:
            raise CannotRun(f"the reference holds cell {reference.cell}, the new {new.cell}")

        report.add(f"reference: {args.reference}")
        report.add(f"new: {args.new}")
        report.add(f"cell {new.cell}, time_unit {reference.time_unit} and {new.time_unit}, capacitive_load_unit "
                   f"{reference.capacitance_unit} and {new.capacitance_unit}")
        report.add("changes are new less reference, times in ps and capacitances in fF")
        report.add("")

        # arcs
        both = [key for key in reference.arcs if key in new.arcs]
        only_reference = [key for key in reference.arcs if key not in new.arcs]
        only_new = [key for key in new.arcs if key not in reference.arcs]
        results = {key: compare_arc(reference.arcs[key], new.arcs[key]) for key in both}
        largest = {key[2]: (0.0, "") for key in both}
        for key, (changes, _) in results.items():
            for value in changes:
                if abs(value) > abs(largest[key[2]][0]):
                    largest[key[2]] = (value, f" at {key[0]}")
        kinds = ", ".join(f"{kind} {change(value) if value else 0} ps{where}"
                          for kind, (value, where) in sorted(largest.items()))
        report.add(f"{args.label}: arcs in both {len(both)}, only in the reference {len(only_reference)}, "
                   f"only in the new {len(only_new)}; largest change {kinds or 'none'}")
        report.add("")

        # cell and library
        report.add(f"area: {reference.area:.3f} in the reference, {new.area:.3f} in the new "
                   f"({new.area - reference.area:+.3f})")
        for name in sorted(set(reference.attributes) | set(new.attributes)):
            if reference.attributes.get(name) != new.attributes.get(name):
                report.add(f"library {name}: {reference.attributes.get(name, 'absent')} in the reference, "
                           f"{new.attributes.get(name, 'absent')} in the new")

        # pins
        report.add(f"pins only in the reference: {ranges(set(reference.pins) - set(new.pins))}")
        report.add(f"pins only in the new: {ranges(set(new.pins) - set(reference.pins))}")
        attribute_rows = {}
        for pin in sorted(set(reference.pins) & set(new.pins)):
            before, after = reference.pins[pin], new.pins[pin]
            for attribute in PIN_WORDS:
                if before.get(attribute) != after.get(attribute):
                    report.add(f"{attribute} of {pin}: {before.get(attribute, 'absent')} in the reference, "
                               f"{after.get(attribute, 'absent')} in the new")
            for attribute in PIN_NUMBERS:
                if (attribute in before) != (attribute in after):
                    report.add(f"{attribute} of {pin}: only in the {'reference' if attribute in before else 'new'}")
                    continue
                if attribute not in before:
                    continue
                row = attribute_rows.setdefault((bus_of(pin)[0], attribute), [0, []])
                row[0] += 1
                if round(after[attribute] - before[attribute], 6):
                    row[1].append(after[attribute] - before[attribute])
        pairs = sum(count for count, _ in attribute_rows.values())
        unchanged = pairs - sum(len(changes) for _, changes in attribute_rows.values())
        places = {attribute: 3 if "transition" in attribute else 4 for attribute in PIN_NUMBERS}
        rows = [[bus, attribute, count, len(changes), f"{min(changes):+.{places[attribute]}f}",
                 f"{max(changes):+.{places[attribute]}f}"]
                for (bus, attribute), (count, changes) in sorted(attribute_rows.items()) if changes]
        report.add("")
        if rows:
            report.add("pin attributes that changed")
            report.table(["pin or bus", "attribute", "pins", "changed", "min", "max"], rows)
        report.add(f"pin attributes that did not change: {unchanged} of {pairs} on the pins in both, not listed")
        report.add("")

        for title, keys in (("arcs only in the reference", only_reference), ("arcs only in the new", only_new)):
            if not keys:
                report.add(f"{title}: none")
                continue
            groups = {}
            for key in keys:
                groups.setdefault((bus_of(key[0])[0],) + key[1:], []).append(key[0])
            report.add(title)
            report.table(["pin or bus", "related", "timing_type", "sdf_cond", "arcs", "pins"],
                         [[group[0], group[1] or "-", group[2], group[4] or "-", len(pins), ranges(pins)]
                          for group, pins in sorted(groups.items())])
            report.add("")

        # arcs in both, by bus and timing type
        groups = {}
        for key in both:
            groups.setdefault((bus_of(key[0])[0], key[1], key[2], key[4]), []).append(key)
        rows = []
        quiet = 0
        beyond = []
        for group, keys in sorted(groups.items()):
            changes = []
            notes = dict.fromkeys(NOTES, 0)
            changed = 0
            for key in keys:
                arc_changes, arc_notes = results[key]
                changes += arc_changes
                for note, count in arc_notes.items():
                    notes[note] += count
                if any(arc_changes) or any(arc_notes.values()):
                    changed += 1
                if args.fail_above is not None:
                    worst = max((abs(value) for value in arc_changes), default=0.0)
                    if worst > args.fail_above:
                        beyond.append((group, key[0], worst))
                    if arc_notes["disjoint"] or arc_notes["reference only"] or arc_notes["variables"]:
                        report.miss(f"{describe(key)}: a table of the reference cannot be compared, so the "
                                    f"bound cannot be shown")
            quiet += len(keys) - changed
            if not changed:
                continue
            rows.append([group[0], group[1] or "-", group[2], group[3] or "-", len(keys), changed,
                         change(min(changes)) if changes else "-", change(max(changes)) if changes else "-",
                         len(changes), spelled(notes)])
        if rows:
            report.add("arcs in both that changed")
            report.table(["pin or bus", "related", "timing_type", "sdf_cond", "arcs", "changed", "min ps",
                          "max ps", "compared", "not compared"], rows)
        report.add(f"arcs in both that did not change in any entry: {quiet} of {len(both)}, not listed")

        if args.fail_above is not None:
            report.add("")
            report.add(f"bound: every entry of every arc in both within {args.fail_above:g} ps")
            worst_by_group = {}
            for group, pin, worst in beyond:
                pins, largest_seen = worst_by_group.get(group, ([], 0.0))
                worst_by_group[group] = (pins + [pin], max(largest_seen, worst))
            for group, (pins, worst) in sorted(worst_by_group.items()):
                report.miss(f"{group[2]}{' sdf_cond ' + group[3] if group[3] else ''} from {group[1] or '-'} "
                            f"changes by more than {args.fail_above:g} ps at {ranges(pins)}, "
                            f"at most {worst:.2f} ps")

    return run(f"Liberty comparison of {args.label}", args.report, body)


if __name__ == "__main__":
    sys.exit(main())
