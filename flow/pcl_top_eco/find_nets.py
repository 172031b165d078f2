"""Finds the nets that the count hold change taps in the routed 1.4 top.

Each net is found by its function over the ring node's registers: the routed netlist gives the
cones and the Liberty files give each cell's function. Random states of the registers, biased
towards the frames that make each function true, pick the one net of a cone that has the
function asked for. The equivalence check of the changed layout proves the result.
"""

import argparse
import gzip
import random
import re
import sys

NODE = "u_ring_node."
SAMPLES = 4000


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell:
                    expression = match.group(1).replace("!", " not ").replace("*", " and ").replace("+", " or ")
                    functions.setdefault(cell, {})[pin] = compile(expression.strip(), cell, "eval")
    return functions


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[plain(name)] = (master, {pin: plain(net) for pin, net in pins.items() if net.strip()})
    return cells


class Netlist:
    def __init__(self, cells, functions):
        self.cells = cells
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in cells.items():
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs or (master not in functions and pin in ("Y", "QN", "Q", "H", "L")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_register(self, name):
        master = self.cells[name][0]
        return re.match(r"(DFF|SDF|DHL|DLL|ICG|TIE)", master) is not None or master not in self.functions

    def is_flop(self, name):
        return re.match(r"(DFF|SDF)", self.cells[name][0]) is not None

    def register(self, name):
        """The one register whose instance name starts with NODE + name and a '$' or the end."""
        found = [cell for cell in self.cells
                 if self.is_flop(cell) and re.fullmatch(re.escape(NODE + name) + r"(\$.*)?", cell)]
        if len(found) != 1:
            sys.exit(f"find_nets: {len(found)} registers named {NODE + name}")
        return found[0]

    def output(self, register):
        master, pins = self.cells[register]
        for pin in ("QN", "Q"):
            if pin in pins:
                return pins[pin], pin == "QN"
        sys.exit(f"find_nets: {register} ({master}) has no output")

    def cone(self, net):
        """Nets of the cone in evaluation order, and its leaves (register outputs and ports)."""
        order, seen, leaves = [], set(), set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None or self.is_register(source[0]):
                leaves.add(current)
                continue
            stack.append((current, True))
            for pin, input_net in self.cells[source[0]][1].items():
                if pin != source[1]:
                    stack.append((input_net, False))
        return order, leaves

    def evaluate(self, order, state):
        values = dict(state)
        for net in order:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            inputs = {input_pin: values[input_net] for input_pin, input_net in pins.items() if input_pin != pin}
            values[net] = bool(eval(self.functions[master][pin], {}, inputs))
        return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of the nets found")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(read_netlist(arguments.netlist), read_functions(arguments.liberty))
    report = []

    # registers of the ring node by their RTL names
    fields = {"in_valid": 1, "position": 3, "addressed": 1, "operation": 2, "register_address": 6,
              "frame_data": 4, "write_request": 1, "u_write_acknowledge_sync.q": 1,
              "u_core_reset_sync.q": 1, "u_snapshot_request_sync.q": 1, "snapshot_acknowledge": 1}
    bits = {}
    for field, width in fields.items():
        for bit in range(width):
            name = f"{field}[{bit}]" if width > 1 else field
            register = netlist.register(name)
            net, inverted = netlist.output(register)
            bits[(field, bit)] = (register, net, inverted)

    def field_value(state, field):
        value = 0
        for bit in range(fields[field]):
            _, net, inverted = bits[(field, bit)]
            value |= (state[net] ^ inverted) << bit
        return value

    def set_field(state, field, value):
        for bit in range(fields[field]):
            _, net, inverted = bits[(field, bit)]
            if net in state:
                state[net] = bool((value >> bit) & 1) ^ inverted

    # expected functions of the register fields
    def answer(state, operation):
        return (field_value(state, "in_valid") and field_value(state, "position") == 3
                and field_value(state, "addressed") and field_value(state, "operation") == operation)

    expected = {
        "write_accept": lambda state: (answer(state, 1) and field_value(state, "register_address") in (1, 3)
                                       and field_value(state, "u_core_reset_sync.q")
                                       and not field_value(state, "write_request")
                                       and not field_value(state, "u_write_acknowledge_sync.q")),
        "read_select": lambda state: (field_value(state, "in_valid") and field_value(state, "position") == 2
                                      and field_value(state, "addressed") and field_value(state, "operation") == 0
                                      and field_value(state, "register_address") <= 11),
        "writable_address": lambda state: field_value(state, "register_address") in (1, 3),
        "copy_enable": lambda state: (field_value(state, "u_snapshot_request_sync.q")
                                      and not field_value(state, "snapshot_acknowledge")),
    }

    generator = random.Random(1)

    def states(leaves):
        """Random leaf values, every other one set to a frame that makes the functions likely true."""
        for index in range(SAMPLES):
            state = {leaf: generator.random() < 0.5 for leaf in leaves}
            if index % 2:
                for field, value in (("in_valid", 1), ("addressed", 1), ("u_core_reset_sync.q", 1),
                                     ("write_request", 0), ("u_write_acknowledge_sync.q", 0),
                                     ("u_snapshot_request_sync.q", 1), ("snapshot_acknowledge", 0)):
                    set_field(state, field, value if generator.random() < 0.9 else 1 - value)
                set_field(state, "position", generator.choice((2, 3, 3, 2, 0, 1, 4)))
                set_field(state, "operation", generator.choice((0, 1, 0, 1, 2, 3)))
                set_field(state, "register_address", generator.choice((0, 1, 1, 2, 3, 3, 5, 9, 11, 12, 17, 33, 63)))
            yield state

    def by_function(role, roots, polarity=None):
        """The nets of the cones of ROOTS that have the function of ROLE, or its complement."""
        order, leaves = [], set()
        for root in roots:
            root_order, root_leaves = netlist.cone(root)
            order += [net for net in root_order if net not in order]
            leaves |= root_leaves
        unknown = [leaf for leaf in leaves if not any(leaf == entry[1] for entry in bits.values())]
        samples = list(states(leaves))
        truth = [expected[role]({**{entry[1]: entry[2] for entry in bits.values()}, **state}) for state in samples]
        if sum(truth) < 20 or sum(truth) > len(truth) - 20:
            sys.exit(f"find_nets: the samples make {role} true {sum(truth)} times in {len(truth)}")
        found = []
        values = [netlist.evaluate(order, state) for state in samples]
        for net in order:
            column = [value[net] for value in values]
            if column == truth and polarity in (None, True):
                found.append((net, True))
            elif column == [not value for value in truth] and polarity in (None, False):
                found.append((net, False))
        report.append(f"{role}: {len(order)} nets over {len(leaves)} leaves ({len(unknown)} outside the "
                      f"ring node's fields), true in {sum(truth)} of {len(truth)} samples; matches: "
                      + (", ".join(f"{net}{'' if sign else ' (complement)'} from {netlist.driver[net][0]} "
                                   f"{netlist.cells[netlist.driver[net][0]][0]}" for net, sign in found) or "none"))
        return found

    def functional_input(register):
        """The data input of a register, through its scan multiplexer in functional mode (pin B2)."""
        master, pins = netlist.cells[register]
        data = pins["D"]
        mux = netlist.driver.get(data)
        if mux and netlist.cells[mux[0]][0].startswith("AO22") and mux[0].endswith("_scan_mux"):
            return netlist.cells[mux[0]][1]["B2"], mux[0]
        return data, None

    found = {}

    # write accept, in the held data register's cone
    data_register = netlist.register("write_data")
    data_input, _ = functional_input(data_register)
    matches = [net for net, sign in by_function("write_accept", [data_input]) if sign]
    if len(matches) != 1:
        sys.exit(f"find_nets: {len(matches)} nets carry write_accept in the cone of {data_register}")
    found["write_accept"] = matches[0]

    # read select and the writable decode, in the cone of bit 1 of the output register
    output_register = netlist.register("ring_out_data[1]")
    output_input, output_mux = functional_input(output_register)
    if output_mux is None:
        sys.exit(f"find_nets: {output_register} has no scan multiplexer")
    found["read_data_1"] = output_input
    found["read_data_1_mux"] = output_mux
    matches = by_function("read_select", [output_input])
    if len(matches) < 1:
        sys.exit("find_nets: no net carries the read select in the read multiplexer's bit 1")
    net, sign = matches[0]
    found["read_select" if sign else "read_select_n"] = net
    matches = [net for net, sign in by_function("writable_address", [output_input]) if sign]
    if len(matches) < 1:
        sys.exit("find_nets: no net carries the writable address decode in the read multiplexer's bit 1")
    found["writable_address"] = matches[0]

    # copy enable: the net shared by every copy register's cone nearest its source
    copy_registers = [cell for cell in netlist.cells if netlist.is_flop(cell)
                      and re.fullmatch(re.escape(NODE) + r"(status_copy|counts_copy)\[\d+\](\$.*)?", cell)]
    shared = None
    for register in copy_registers:
        nets = set(netlist.cone(functional_input(register)[0])[0])
        shared = nets if shared is None else shared & nets
    matches = [net for net, sign in by_function("copy_enable", sorted(shared or [])) if sign]
    roots = [net for net in matches if not any(
        other != net and other in netlist.cone(net)[0] for other in matches)]
    if len(roots) != 1:
        sys.exit(f"find_nets: {len(roots)} roots of the copy enable among {matches}")
    found["copy_enable"] = roots[0]
    report.append(f"copy registers: {len(copy_registers)}, their cones share {len(shared or [])} nets; "
                  f"the copy enable's root is {roots[0]}, driven by {netlist.driver[roots[0]][0]}")

    # register outputs
    for bit in (1, 2, 3):
        register, net, inverted = bits[("frame_data", bit)]
        if not inverted:
            sys.exit(f"find_nets: {register} has Q, the change takes QN")
        found[f"frame_data_{bit}_n"] = net
    register, net, inverted = bits[("register_address", 1)]
    if not inverted:
        sys.exit(f"find_nets: {register} has Q, the change takes QN")
    found["register_address_1_n"] = net

    with open(arguments.out, "w") as out:
        for role, net in found.items():
            out.write(f"dict set eco_nets {role} {{{net}}}\n")
    with open(arguments.report, "w") as out:
        out.write("\n".join(report) + "\n\nnets found\n")
        for role, net in found.items():
            out.write(f"  {role}: {net}\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
