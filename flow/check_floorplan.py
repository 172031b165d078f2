import argparse
import collections
import re
import sys

UTILIZATION = 0.54
SLVT_SHARE = 0.32
UTILIZATION_TOLERANCE = 0.015
KEEP_OUT_UM = 2.0
PIN_GROUP_UM = 30.0
CHAINS = 4
TOP_LAYER = "M6"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


def read_lef(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "outputs": set()}
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, (float(x) + float(count) * float(step)) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \w+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    components = {}
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", block, re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        if place:
            x, y, orientation = float(place.group(1)) / units, float(place.group(2)) / units, place.group(3)
        else:
            x = y = None
            orientation = None
        components[match.group(1)] = {"master": match.group(2), "x": x, "y": y, "orientation": orientation}
    pins = {}
    block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", block, re.M | re.S):
        layer = re.search(r"\+ LAYER (\w+)", match.group(3))
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
        special = "+ USE POWER" in match.group(3) or "+ USE GROUND" in match.group(3)
        pins[match.group(1)] = {
            "net": match.group(2),
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
            "supply": special,
        }
    nets = {}
    block = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+)(.*?);", block, re.M | re.S):
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    return die, rows, components, pins, nets


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--config", required=True)
    parser.add_argument("--synth", required=True, help="the synthesized netlist, for the starting utilization")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    die, rows, components, pins, nets = read_def(args.def_file)
    settings = read_config(args.config)
    missed = []

    # core: the rows span it
    if not rows:
        sys.exit("check_floorplan: the DEF has no rows")
    row_height = min(masters[c["master"]]["size"][1] for c in components.values()
                     if masters.get(c["master"], {}).get("class") == "CORE")
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + row_height)
    macros = {name: c for name, c in components.items() if masters[c["master"]]["class"] == "BLOCK"}
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # starting utilization: synthesized cells, flops as their scan twins, and the SRAMs
    cell_area = 0.0
    for master in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", open(args.synth).read(), re.M):
        twin = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)
        width, height = masters[twin]["size"]
        cell_area += width * height
    macro_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in macros.values())
    utilization = (cell_area + macro_area) / core_area
    print(f"utilization: starting {100 * utilization:.1f}% of a {core[2] - core[0]:.3f} x "
          f"{core[3] - core[1]:.3f} um core")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        missed.append(f"utilization {100 * utilization:.1f}% is not {100 * UTILIZATION:.0f}%")

    # macros: R0 or MY, on the north or south edge, west banks on the west edge, no overlap
    boxes = {name: box_of(c, masters) for name, c in macros.items()}
    for name, component in macros.items():
        box = boxes[name]
        orientation = ORIENTATIONS.get(component["orientation"], component["orientation"])
        if orientation not in ("R0", "MY"):
            missed.append(f"macro {name} is {orientation}, not R0 or MY")
        if abs(box[3] - core[3]) > 0.01 and abs(box[1] - core[1]) > 0.01:
            missed.append(f"macro {name} is flush with neither the north nor the south core edge")
        if box[0] < core[0] - 0.01 or box[2] > core[2] + 0.01 or box[1] < core[1] - 0.01 or box[3] > core[3] + 0.01:
            missed.append(f"macro {name} leaves the core")
        for other, other_box in boxes.items():
            if other < name and overlaps(box, other_box):
                missed.append(f"macros {name} and {other} overlap")
        # the pins are on the left edge of the fakeram, so R0 faces west and MY east
        facing = "west" if orientation == "R0" else "east"
        if abs(box[0] - core[0]) < 0.01 and facing != "east":
            missed.append(f"macro {name} on the west edge faces the core edge")
    if len(macros) != 7:
        missed.append(f"{len(macros)} macros, not 7")

    # keep-outs: no standard cell within the halo of a macro
    crowded = 0
    for name, component in components.items():
        master = masters.get(component["master"])
        if not master or master["class"] != "CORE" or component["x"] is None:
            continue
        box = box_of(component, masters)
        for macro_box in boxes.values():
            halo = (macro_box[0] - KEEP_OUT_UM + 0.01, macro_box[1] - KEEP_OUT_UM + 0.01,
                    macro_box[2] + KEEP_OUT_UM - 0.01, macro_box[3] + KEEP_OUT_UM - 0.01)
            if overlaps(box, halo):
                crowded += 1
    if crowded:
        missed.append(f"{crowded} cells inside the {KEEP_OUT_UM} um keep-out of a macro")

    # pins: all on the east edge, grouped about its middle, the clock pin in the middle
    middle = (die[1] + die[3]) / 2
    signal_pins = {name: pin for name, pin in pins.items() if not pin["supply"]}
    for name, pin in signal_pins.items():
        if pin["x"] is None or abs(pin["x"] - die[2]) > 0.5:
            missed.append(f"pin {name} is not on the east edge")
        elif abs(pin["y"] - middle) > PIN_GROUP_UM:
            missed.append(f"pin {name} lies {pin['y'] - middle:.1f} um from the middle of the edge")
        if pin["layer"] and LAYERS.index(pin["layer"]) > LAYERS.index(TOP_LAYER):
            missed.append(f"pin {name} is on {pin['layer']}, above {TOP_LAYER}")
    if "clk" not in signal_pins or abs(signal_pins["clk"]["y"] - middle) > 0.1:
        missed.append("the clock pin is not at the middle of the east edge")

    # threshold mix: SLVT on at most a share of the cells, and on no register
    logic = [c["master"] for c in components.values()
             if masters.get(c["master"], {}).get("class") == "CORE" and not c["master"].startswith("TAPCELL")]
    slvt = [master for master in logic if master.endswith("_ASAP7_75t_SL")]
    print(f"slvt: {len(slvt)} of {len(logic)} cells")
    if len(slvt) > SLVT_SHARE * len(logic):
        missed.append(f"SLVT on {100 * len(slvt) / len(logic):.1f}% of the cells")
    for master in set(slvt):
        if master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL")):
            missed.append(f"register cell {master} is SLVT")

    # routing layers
    if settings.get("MAX_ROUTING_LAYER") != TOP_LAYER:
        missed.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_LAYER}")
    supply_layers = set(re.findall(r"^\s+\+ (?:ROUTED|NEW) (M\d)", open(args.def_file).read(), re.M))
    for layer in supply_layers:
        if LAYERS.index(layer) > LAYERS.index(TOP_LAYER):
            missed.append(f"wiring on {layer}, above {TOP_LAYER}")

    # scan chains
    net_of = {terminal: net for net, terminals in nets.items() for terminal in terminals}
    drivers = {}
    readers = collections.defaultdict(list)
    for net, terminals in nets.items():
        for inst, pin in terminals:
            if inst == "PIN":
                if pin.startswith("scan_out") or pin in ("clk",):
                    readers[net].append((inst, pin))
                continue
            master = masters.get(components.get(inst, {}).get("master", ""), {})
            if pin in master.get("outputs", ()):
                drivers[net] = (inst, pin)
            else:
                readers[net].append((inst, pin))
    registers = {name for name, c in components.items() if c["master"].startswith(("DFF", "SDF"))}
    # spare flops have no function until a metal-only change stitches one into a chain
    spares = {name for name in registers if name.startswith("spare_")}
    flops = registers - spares
    print(f"spare flops, listed apart as cells with no function: {len(spares)}")
    enable = pins.get("scan_en", {}).get("net")
    si_net = {}
    for inst in flops:
        if components[inst]["master"].startswith("SDFH"):
            if (inst, "SI") in net_of:
                si_net[inst] = net_of[(inst, "SI")]
            continue
        mux, problem = scan_mux(inst, enable, drivers, readers, net_of, components)
        if problem:
            missed.append(f"flop {inst} {problem}")
        elif (mux, "A2") in net_of:
            si_net[inst] = net_of[(mux, "A2")]
    qn_net = {inst: net_of[(inst, "QN")] for inst in flops if (inst, "QN") in net_of}
    next_of = {}
    for inst, net in si_net.items():
        source = source_through_buffers(net, drivers, net_of, components)
        if source:
            next_of[source[0]] = inst
    on_chain = set()
    lengths = []
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        if start not in pins:
            missed.append(f"no port {start}")
            continue
        net = pins[start]["net"]
        heads = [inst for inst, net in si_net.items() if source_through_buffers(net, drivers, net_of, components) is None
                 and port_through_buffers(net, drivers, net_of, components) == pins[start]["net"]]
        if len(heads) != 1:
            missed.append(f"{start} feeds {len(heads)} scan inputs")
            continue
        flop = heads[0]
        length = 0
        domains = set()
        while flop is not None and flop not in on_chain:
            on_chain.add(flop)
            length += 1
            domains.add(clock_root(flop, net_of, components, drivers))
            last = flop
            flop = next_of.get(flop)
        lengths.append(length)
        if len(domains) != 1:
            missed.append(f"chain {chain} spans clock domains {sorted(domains)}")
        if "u_sync" in last or last.endswith("capture"):
            missed.append(f"chain {chain} ends on a synchroniser's first stage {last}")
        end_net = pins.get(f"scan_out[{chain}]", {}).get("net")
        if not end_net or not reaches(qn_net.get(last), end_net, nets, net_of, components):
            missed.append(f"chain {chain} does not end at scan_out[{chain}]")
    off_chain = sorted(flops - on_chain)
    print(f"flops off the chains: {len(off_chain)}")
    if off_chain:
        missed.append(f"{len(off_chain)} flops on no chain, such as {off_chain[0]}")
    if lengths and max(lengths) - min(lengths) > max(lengths) // 50 + 1:
        missed.append(f"chains are unbalanced: {lengths}")
    print(f"chains: {lengths}")

    for line in missed:
        print("MISSED", line)
    print(f"{len(missed)} targets missed" if missed else "all floorplan and scan targets met")
    sys.exit(1 if missed else 0)


REPEATERS = ("BUF", "HB", "INV")


def source_through_buffers(net, drivers, net_of, components):
    """The first driver of a net that is no buffer or inverter, or None where it is a port.

    Repair may move a scan input behind a pair of inverters, so these count as buffers.
    """
    for _ in range(64):
        source = drivers.get(net)
        if source is None:
            return None
        inst, pin = source
        if not components[inst]["master"].startswith(REPEATERS):
            return source
        net = net_of.get((inst, "A"))
    return None


def scan_mux(flop, enable, drivers, readers, net_of, components):
    """The scan multiplexer ahead of a flop's D pin, and what is wrong with it, if anything.

    The AO22 must pass A2 while scan_en is high and B2 while it is low, and drive this D pin
    alone, through buffers.
    """
    net = net_of.get((flop, "D"))
    for _ in range(64):
        source = drivers.get(net)
        if source is None or not components[source[0]]["master"].startswith(("BUF", "HB")):
            break
        net = net_of.get((source[0], "A"))
    if source is None or not components[source[0]]["master"].startswith("AO22") or source[1] != "Y":
        return None, "has no scan multiplexer ahead of D"
    mux = source[0]
    if enable is None or polarity(net_of.get((mux, "A1")), enable, drivers, net_of, components) != 0:
        return mux, f"has a multiplexer {mux} whose A1 is not scan_en"
    if polarity(net_of.get((mux, "B1")), enable, drivers, net_of, components) != 1:
        return mux, f"has a multiplexer {mux} whose B1 is not the inverse of scan_en"
    loads = []
    frontier = [net_of.get((mux, "Y"))]
    while frontier:
        current = frontier.pop()
        for inst, pin in readers.get(current, []):
            if inst != "PIN" and pin == "A" and components[inst]["master"].startswith(("BUF", "HB")):
                frontier.append(net_of.get((inst, "Y")))
            else:
                loads.append((inst, pin))
    if loads != [(flop, "D")]:
        return mux, f"has a multiplexer {mux} that also drives {len(loads) - 1} other pins"
    return mux, None


def polarity(net, target, drivers, net_of, components):
    """The count of inversions, modulo 2, from the target net to a net through repeaters, or None."""
    inversions = 0
    for _ in range(64):
        if net is None:
            return None
        if net == target:
            return inversions % 2
        source = drivers.get(net)
        if source is None or not components[source[0]]["master"].startswith(REPEATERS):
            return None
        inversions += components[source[0]]["master"].startswith("INV")
        net = net_of.get((source[0], "A"))
    return None


def port_through_buffers(net, drivers, net_of, components):
    """The net of the port that drives a net through buffers alone."""
    for _ in range(64):
        source = drivers.get(net)
        if source is None:
            return net
        inst, pin = source
        if not components[inst]["master"].startswith(REPEATERS):
            return None
        net = net_of.get((inst, "A"))
    return None


def clock_root(flop, net_of, components, drivers):
    """The port or cell output that a flop's clock comes from, through buffers and clock gates."""
    net = net_of.get((flop, "CLK"))
    seen = 0
    while net is not None and seen < 64:
        seen += 1
        source = drivers.get(net)
        if source is None:
            return net
        inst, pin = source
        master = components[inst]["master"]
        input_pin = "CLK" if master.startswith("ICG") else "A"
        net = net_of.get((inst, input_pin))
    return net


def reaches(net, target, nets, net_of, components):
    """Whether a net reaches the target net through buffers and inverters alone."""
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop()
        if current is None or current in seen:
            continue
        if current == target:
            return True
        seen.add(current)
        for inst, pin in nets.get(current, []):
            if inst == "PIN" or pin != "A":
                continue
            master = components.get(inst, {}).get("master", "")
            if master.startswith(REPEATERS):
                frontier.append(net_of.get((inst, "Y")))
    return False


if __name__ == "__main__":
    main()
