import argparse
import collections
import json
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.X | re.S)

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
FLOP = re.compile(r"(DFF|SDF)")
SCAN_ENABLE = "scan_en"
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            excerpt = text[position:position + 40]
            raise NetlistError(f"unreadable text at offset {position}: {excerpt!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        yield kind, match.group(kind)
    if position != len(text):
        raise NetlistError(f"unreadable text at offset {position}")


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    size, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:]
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(digit.lower() * width if digit.lower() in "xz?"
                       else format(int(digit, 16), f"0{width}b") for digit in digits)
    if size:
        bits = bits.rjust(int(size), bits[0] if bits[0] in "xz" else "0")[-int(size):]
    return [f"1'b{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError("unexpected end of netlist")
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} near token {self.index}")
        self.index += 1
        return value

    def number(self):
        return int(self.take())

    def modules(self):
        found = {}
        while self.peek() is not None:
            word = self.take()
            if word in ("module", "macromodule"):
                module = self.module()
                found[module.name] = module
        return found

    def bracket_range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def declare(self, module, kind, names_only=False):
        declared_range = None
        while self.peek() in ("signed", "logic", "wire", "reg"):
            self.take()
        if self.peek() == "[":
            declared_range = self.bracket_range()
        names = []
        while True:
            name = self.take()
            names.append(name)
            if declared_range is not None:
                module.ranges[name] = declared_range
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.peek() == "=":
                self.take()
                lhs = module.bits(name)
                module.assigns.append((lhs, self.expression_raw()))
            if self.peek() != ",":
                break
            if names_only and self.peek(1) in DECLARATIONS:
                break
            self.take(",")
        return names

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.skip_group()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    kind = self.take()
                    module.port_order += self.declare(module, kind, names_only=True)
                else:
                    module.port_order.append(self.take())
                if self.peek() == ",":
                    self.take()
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in DECLARATIONS:
                kind = self.take()
                self.declare(module, kind)
                self.take(";")
            elif word == "assign":
                self.take()
                while True:
                    lhs = self.expression_raw()
                    self.take("=")
                    module.assigns.append((lhs, self.expression_raw()))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif word in ("defparam", "specify", "timeunit", "timeprecision"):
                while self.take() != ";":
                    pass
            else:
                self.instance(module)

    def skip_group(self):
        if self.peek() == "#":
            self.take()
        depth = 0
        while True:
            word = self.take()
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
                if depth == 0:
                    return

    def instance(self, module):
        master = self.take()
        if self.peek() == "#":
            self.skip_group()
        while True:
            name = self.take()
            if self.peek() == "[":
                self.bracket_range()
            self.take("(")
            connections = []
            position = 0
            while self.peek() != ")":
                if self.peek() == ".":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    expression = self.expression_raw() if self.peek() != ")" else []
                    self.take(")")
                else:
                    pin = position
                    expression = self.expression_raw()
                connections.append((pin, expression))
                position += 1
                if self.peek() == ",":
                    self.take()
            self.take(")")
            module.instances.append((master, name, connections))
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def expression_raw(self):
        """Returns the expression as a list of (name, select) pairs or constant bits, MSB first."""
        word = self.peek()
        if word == "{":
            self.take("{")
            if self.items[self.index][0] == "number" and self.peek(1) == "{":
                count = self.number()
                self.take("{")
                inner = self.concatenation_tail()
                self.take("}")
                return inner * count
            return self.concatenation_tail()
        kind = self.items[self.index][0]
        self.take()
        if kind == "number":
            return [("const", bit) for bit in constant_bits(word)]
        if kind == "escaped" or kind == "name":
            if self.peek() == "[":
                self.take("[")
                msb = self.number()
                if self.peek() == ":":
                    self.take(":")
                    lsb = self.number()
                    self.take("]")
                    return [("range", word, msb, lsb)]
                self.take("]")
                return [("bit", word, msb)]
            return [("name", word)]
        raise NetlistError(f"unexpected {word!r} in an expression")

    def concatenation_tail(self):
        parts = []
        while True:
            parts += self.expression_raw()
            if self.peek() == ",":
                self.take(",")
                continue
            self.take("}")
            return parts


def expand(module, raw):
    bits = []
    for part in raw:
        if part[0] == "const":
            bits.append(part[1])
        elif part[0] == "name":
            bits += module.bits(part[1])
        elif part[0] == "bit":
            bits.append(f"{part[1]}[{part[2]}]")
        else:
            _, name, msb, lsb = part
            step = -1 if msb >= lsb else 1
            bits += [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return bits


class Design:
    def __init__(self, modules):
        self.modules = modules
        self.views = {}

    def view(self, name):
        if name not in self.views:
            self.views[name] = View(self, self.modules[name])
        return self.views[name]


class View:
    """Bit-level connectivity of one module."""

    def __init__(self, design, module):
        self.module = module
        self.drivers = {}
        self.loads = {}
        self.pins = {}
        self.masters = {}
        self.outputs = set()
        for port in module.port_order:
            for bit in module.bits(port):
                direction = module.directions.get(port)
                if direction == "input":
                    self.drive(bit, ("port", bit))
                elif direction == "output":
                    self.outputs.add(bit)
        for number, (lhs, rhs) in enumerate(module.assigns):
            name = f"assign#{number}"
            self.masters[name] = "assign"
            left, right = expand(module, lhs), expand(module, rhs)
            if len(right) > len(left):
                right = right[-len(left):]
            right = ["1'b0"] * (len(left) - len(right)) + right
            for index, (target, source) in enumerate(zip(left, right)):
                pin_in, pin_out = f"A[{index}]", f"Y[{index}]"
                self.connect(name, pin_in, source, "input")
                self.connect(name, pin_out, target, "output")
        for master, name, connections in module.instances:
            self.masters[name] = master
            child = design.modules.get(master)
            for pin, raw in connections:
                nets = expand(module, raw)
                if child is not None:
                    if isinstance(pin, int):
                        pin = child.port_order[pin]
                    port = pin.lstrip("\\").split("[")[0]
                    if port not in child.directions:
                        raise NetlistError(f"{module.name}: {master} has no port {pin}")
                    direction = child.directions[port]
                    # a bus pin can also be written bit by bit, as an escaped name
                    pin_bits = [pin.lstrip("\\")] if pin.startswith("\\") else child.bits(pin)
                    if len(pin_bits) != len(nets):
                        raise NetlistError(f"{module.name}: {name}.{pin} has {len(nets)} bits, "
                                           f"{master} declares {len(pin_bits)}")
                else:
                    direction = "output" if pin in OUTPUT_PINS else "input"
                    pin_bits = [pin] if len(nets) == 1 else [f"{pin}[{index}]" for index in
                                                             range(len(nets) - 1, -1, -1)]
                for pin_bit, net in zip(pin_bits, nets):
                    self.connect(name, pin_bit, net, direction)

    def drive(self, net, driver):
        self.drivers.setdefault(net, []).append(driver)

    def connect(self, instance, pin, net, direction):
        self.pins[(instance, pin)] = net
        if direction == "output":
            self.drive(net, ("pin", instance, pin))
        else:
            self.loads.setdefault(net, []).append((instance, pin))


def cell_kind(master):
    if master == "assign" or re.match(r"(BUF|HB\d|CKBUF)", master):
        return "buffer"
    if re.match(r"(INV|CKINV)", master):
        return "inverter"
    if master.startswith("ICG"):
        return "gate"
    return "other"


class Tracer:
    def __init__(self, design):
        self.design = design
        self.segments = {}
        self.clock_cache = {}
        self.seen = {}

    def is_scan_flop(self, view, instance):
        return (view.masters[instance] not in self.design.modules and (instance, "SI") in view.pins
                and ((instance, "QN") in view.pins or (instance, "Q") in view.pins))

    def is_flop(self, view, instance):
        return (view.masters[instance] not in self.design.modules
                and FLOP.match(view.masters[instance]) is not None)

    def mux_flop(self, view, instance, pin):
        """The flop behind a scan multiplexer entered at pin, or None for any other AO22.

        The multiplexer must pass pin while scan_en is high and the other AND pair while it is
        low, and its output must reach the D pin of exactly one flop through buffers alone. Timing
        repair swaps the two inputs of an AND pair, so each pair is read by which input scan_en
        drives.
        """
        pair, other = ("A", "B") if pin[0] == "A" else ("B", "A")
        partner = pair + ("1" if pin[1] == "2" else "2")
        enable = self.clock_of(view, view.pins.get((instance, partner), "unconnected"))
        if enable != ("port", SCAN_ENABLE, 0):
            return None
        enable_low = [self.clock_of(view, view.pins.get((instance, other + bit), "unconnected")) for bit in "12"]
        if ("port", SCAN_ENABLE, 1) not in enable_low:
            raise NetlistError(f"{view.module.name}: scan multiplexer {instance} takes neither {other}1 nor "
                               f"{other}2 from the inverse of {SCAN_ENABLE}")
        loads = []
        stack = [view.pins.get((instance, "Y"))]
        while stack:
            net = stack.pop()
            if net is None:
                continue
            for load, pin in view.loads.get(net, []):
                if cell_kind(view.masters[load]) == "buffer" and pin.split("[")[0] == "A":
                    stack.append(self.follow(view, load, pin))
                else:
                    loads.append((load, pin))
        if len(loads) != 1 or loads[0][1] != "D" or not self.is_flop(view, loads[0][0]):
            names = ", ".join(f"{load}.{pin}" for load, pin in loads[:4]) or "nothing"
            raise NetlistError(f"{view.module.name}: scan multiplexer {instance} drives {names}, "
                               f"not the D pin of one flop")
        return loads[0][0]

    def follow(self, view, instance, pin):
        """The net on the far side of a buffer, inverter or assign bit entered at pin."""
        if view.masters[instance] == "assign":
            return view.pins.get((instance, "Y" + pin[1:]))
        return view.pins.get((instance, "Y"))

    def forward(self, view, net):
        """Every chain element reached from net through buffers and inverters."""
        ends = []
        stack = [(net, 0)]
        visited = set()
        while stack:
            current, parity = stack.pop()
            if current in visited or current.startswith("1'b"):
                continue
            visited.add(current)
            if current in view.outputs and current.split("[")[0] == "scan_out":
                ends.append(("port", current, parity))
            for instance, pin in view.loads.get(current, []):
                master = view.masters[instance]
                kind = cell_kind(master)
                if master in self.design.modules:
                    if pin.split("[")[0] == "scan_in":
                        ends.append(("instance", instance, pin, parity))
                elif kind in ("buffer", "inverter") and pin.split("[")[0] == "A":
                    target = self.follow(view, instance, pin)
                    if target is not None:
                        stack.append((target, parity ^ (kind == "inverter")))
                elif pin == "SI" and self.is_scan_flop(view, instance):
                    ends.append(("flop", instance, parity))
                elif pin in ("A1", "A2", "B1", "B2") and master.startswith("AO22"):
                    flop = self.mux_flop(view, instance, pin)
                    if flop is not None:
                        ends.append(("flop", flop, parity))
        return ends

    def clock_of(self, view, net):
        """The input port and edge that clock a net, through buffers, inverters and clock gates."""
        key = (view.module.name, net)
        if key in self.clock_cache:
            return self.clock_cache[key]
        parity = 0
        current = net
        for _ in range(1000):
            drivers = view.drivers.get(current, [])
            if len(drivers) != 1:
                result = ("undriven" if not drivers else "multiply driven", current, parity)
                break
            driver = drivers[0]
            if driver[0] == "port":
                result = ("port", driver[1], parity)
                break
            _, instance, pin = driver
            master = view.masters[instance]
            kind = cell_kind(master)
            if kind in ("buffer", "inverter"):
                source = (view.pins.get((instance, "A" + pin[1:])) if master == "assign"
                          else view.pins.get((instance, "A")))
                parity ^= kind == "inverter"
            elif kind == "gate" and pin == "GCLK":
                source = view.pins.get((instance, "CLK"))
            else:
                result = ("cell", f"{instance} ({master})", parity)
                break
            if source is None:
                result = ("undriven", current, parity)
                break
            current = source
        else:
            result = ("loop", net, parity)
        self.clock_cache[key] = result
        return result

    def segment(self, module_name, start_net):
        """Follows a chain from a net of a module to an output port of that module."""
        key = (module_name, start_net)
        if key in self.segments:
            return self.segments[key]
        view = self.design.view(module_name)
        flops = []
        inversions = 0
        inverters = 0
        clocks = set()
        net = start_net
        while True:
            ends = self.forward(view, net)
            if not ends:
                raise NetlistError(f"{module_name}: chain from {start_net} stops at net {net} "
                                   f"after {len(flops)} flops")
            if len(ends) > 1:
                names = ", ".join(str(end[1]) for end in ends[:4])
                raise NetlistError(f"{module_name}: chain from {start_net} forks at net {net} "
                                   f"after {len(flops)} flops, to {names}")
            end = ends[0]
            parity = end[-1]
            inversions += parity
            inverters += parity
            if end[0] == "port":
                result = {"exit": end[1], "flops": flops, "inversions": inversions,
                          "path_inverters": inverters, "clocks": clocks}
                self.segments[key] = result
                return result
            if end[0] == "flop":
                instance = end[1]
                if (module_name, instance) in self.seen:
                    raise NetlistError(f"{module_name}: flop {instance} is reached twice, from "
                                       f"{self.seen[module_name, instance]} and {start_net}")
                self.seen[module_name, instance] = start_net
                flops.append((instance,))
                master = view.masters[instance]
                output = "QN" if (instance, "QN") in view.pins else "Q"
                inversions += output == "QN"
                clock = self.clock_of(view, view.pins.get((instance, "CLK"), "unconnected"))
                falling = master.startswith("SDFL")
                clocks.add((clock[0], clock[1], clock[2] ^ falling))
                net = view.pins[(instance, output)]
                continue
            instance, pin = end[1], end[2]
            child_name = view.masters[instance]
            inner = self.segment(child_name, pin)
            flops.extend((instance,) + flop for flop in inner["flops"])
            inversions += inner["inversions"]
            inverters += inner["path_inverters"]
            for clock in inner["clocks"]:
                if clock[0] == "port":
                    outer = self.clock_of(view, view.pins.get((instance, clock[1]), "unconnected"))
                    clocks.add((outer[0], outer[1], outer[2] ^ clock[2]))
                else:
                    clocks.add((clock[0], f"{instance}/{clock[1]}", clock[2]))
            net = view.pins.get((instance, inner["exit"]))
            if net is None:
                raise NetlistError(f"{module_name}: {instance}.{inner['exit']} is unconnected")

    def unchained(self, module_name):
        """Flops of a module that no traced chain reached."""
        view = self.design.view(module_name)
        return sorted(instance for instance in view.masters if self.is_flop(view, instance)
                      and (module_name, instance) not in self.seen)

    def modules_below(self, module_name):
        found = [module_name]
        for master in sorted(set(self.design.view(module_name).masters.values())):
            if master in self.design.modules and master not in found:
                found += [name for name in self.modules_below(master) if name not in found]
        return found


def register_name(instance):
    """An instance name without its escape and the suffix that synthesis gives a flop."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance.lstrip("\\"))


def chain_parts(flops, top):
    """The runs of a chain in shift order, as [place, flops], where place is an instance or top."""
    parts = []
    for flop in flops:
        place = flop[0] if len(flop) > 1 else top
        if parts and parts[-1][0] == place:
            parts[-1][1] += 1
        else:
            parts.append([place, 1])
    return parts


def parts_text(parts):
    return " + ".join(f"{count} {place}" for place, count in parts) or "none"


def clock_text(clock):
    kind, name, falling = clock
    edge = "falling" if falling else "rising"
    return f"{name} {edge}" if kind == "port" else f"{kind} {name} {edge}"


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate netlist.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clock", action="append", default=[], metavar="CHAIN=PORT",
                        help="clock port of a chain, when not the default")
    parser.add_argument("--default-clock", default="clk")
    parser.add_argument("--through", action="append", default=[], metavar="CHAIN=INSTANCE",
                        help="an instance that the chain must pass")
    parser.add_argument("--off-chain", action="append", default=[], metavar="REGISTER",
                        help="a flop of the top module that stays off the chains")
    parser.add_argument("--max-length", type=int,
                        help="the most flops that a chain may hold")
    parser.add_argument("--json")
    parser.add_argument("--plusargs")
    arguments = parser.parse_args()

    try:
        modules = {}
        for path in arguments.netlists:
            with open(path) as stream:
                modules.update(Parser(stream.read()).modules())
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
        design = Design(modules)
        top = design.view(arguments.top)
        tracer = Tracer(design)
        expected_clock = {int(chain): port for chain, port in
                          (item.split("=") for item in arguments.clock)}
        through = {}
        for item in arguments.through:
            chain, instance = item.split("=")
            through.setdefault(int(chain), [])
            if instance:
                through[int(chain)].append(instance)

        errors = []
        chains = []
        for chain in range(arguments.chains):
            start, finish = f"scan_in[{chain}]", f"scan_out[{chain}]"
            if ("port", start) not in top.drivers.get(start, []) or finish not in top.outputs:
                errors.append(f"chain {chain}: {arguments.top} has no port {start} or {finish}")
                continue
            try:
                segment = tracer.segment(arguments.top, start)
            except NetlistError as error:
                errors.append(f"chain {chain}: {error}")
                continue
            clocks = sorted(segment["clocks"])
            record = {"chain": chain, "scan_in": start, "scan_out": segment["exit"],
                      "length": len(segment["flops"]), "inversions": segment["inversions"],
                      "path_inverters": segment["path_inverters"],
                      "clocks": [clock_text(clock) for clock in clocks],
                      "first": "/".join(segment["flops"][0]) if segment["flops"] else None,
                      "last": "/".join(segment["flops"][-1]) if segment["flops"] else None,
                      "instances": sorted({flop[0] for flop in segment["flops"] if len(flop) > 1})}
            parts = chain_parts(segment["flops"], arguments.top)
            record["own"] = sum(len(flop) == 1 for flop in segment["flops"])
            record["below"] = record["length"] - record["own"]
            record["parts"] = parts
            chains.append(record)
            places = [place for place, _ in parts if place != arguments.top]
            for instance in sorted({place for place in places if places.count(place) > 1}):
                errors.append(f"chain {chain}: enters {instance} {places.count(instance)} times")
            if arguments.max_length is not None and record["length"] > arguments.max_length:
                errors.append(f"chain {chain}: {record['length']} flops, over the limit of "
                              f"{arguments.max_length}")
            if segment["exit"] != finish:
                errors.append(f"chain {chain}: {start} comes out at {segment['exit']}, "
                              f"not {finish}")
            if not segment["flops"]:
                errors.append(f"chain {chain}: no flops between {start} and {segment['exit']}")
            names = [register_name(flop[-1]) for flop in segment["flops"]]
            for index, name in enumerate(names):
                if not name.endswith("sync.capture"):
                    continue
                following = names[index + 1] if index + 1 < len(names) else segment["exit"]
                if following != name[:-len("capture")] + "q":
                    errors.append(f"chain {chain}: the first synchroniser stage {name} is "
                                  f"followed by {following}, not by its second stage")
            wanted = expected_clock.get(chain, arguments.default_clock)
            if clocks != [("port", wanted, 0)]:
                clocked = ", ".join(record["clocks"]) or "nothing"
                errors.append(f"chain {chain}: clocked by {clocked}, not {wanted} rising")
            for instance in through.get(chain, []):
                if instance not in record["instances"]:
                    errors.append(f"chain {chain}: does not pass {instance} "
                                  f"(passes {', '.join(record['instances']) or 'no instance'})")
            others = [name for name in record["instances"] if name not in through.get(chain, [])]
            if chain in through and others:
                errors.append(f"chain {chain}: also passes {', '.join(others)}")

        off_chain = []
        spares = []
        for name in tracer.modules_below(arguments.top):
            for instance in tracer.unchained(name):
                # spare flops have no function until a metal-only change stitches one into a chain
                if register_name(instance).startswith("spare_"):
                    spares.append((name, instance))
                else:
                    off_chain.append((name, instance))
        allowed = set(arguments.off_chain)
        unlisted = [f"{name}/{instance}" for name, instance in off_chain
                    if name != arguments.top or register_name(instance) not in allowed]
        if unlisted:
            errors.append(f"{len(unlisted)} flops on no chain, such as {unlisted[0]}")
        kept = {register_name(instance) for name, instance in off_chain if name == arguments.top}
        for register in sorted(allowed - kept):
            errors.append(f"{register} is listed off the chains, but is not a flop off them")
    except (NetlistError, OSError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1

    for record in chains:
        print(f"chain {record['chain']:2d}  {record['scan_in']:>12} -> {record['scan_out']:<12} "
              f"{record['length']:5d} flops  {record['own']:5d} own  {record['below']:5d} below  "
              f"{record['inversions']:5d} inversions  {', '.join(record['clocks'])}  "
              f"({parts_text(record['parts'])})")
    total = sum(record["length"] for record in chains)
    own = sum(record["own"] for record in chains)
    print(f"{len(chains)} chains, {total} flops, {own} of them in {arguments.top}")
    if chains and arguments.max_length is not None:
        longest = max(chains, key=lambda record: (record["length"], -record["chain"]))
        print(f"longest chain {longest['chain']}: {longest['length']} flops "
              f"({parts_text(longest['parts'])}), limit {arguments.max_length}")
    print(f"{len(off_chain)} flops off the chains"
          + "".join(f"\n  {name}/{instance}" for name, instance in off_chain))
    by_module = collections.Counter(name for name, _ in spares)
    print(f"{len(spares)} spare flops, cells with no function, off the chains"
          + "".join(f"\n  {name}: {count}" for name, count in sorted(by_module.items())))
    if arguments.json:
        with open(arguments.json, "w") as stream:
            json.dump({"top": arguments.top, "chains": chains,
                       "off_chain": [f"{name}/{instance}" for name, instance in off_chain],
                       "spare_flops": [f"{name}/{instance}" for name, instance in spares],
                       "errors": errors}, stream, indent=1)
    for error in errors:
        print(f"scan_chains: {error}", file=sys.stderr)
    if errors:
        return 1
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as stream:
            stream.write(f"+chains={len(chains)}\n")
            for record in chains:
                stream.write(f"+chain{record['chain']}_length={record['length']}\n"
                             f"+chain{record['chain']}_invert={record['inversions'] % 2}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
