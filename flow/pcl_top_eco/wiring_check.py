#!/usr/bin/env python3
import argparse
import collections
import re
import sys

SECTIONS = {'VIAS', 'NONDEFAULTRULES', 'COMPONENTS', 'PINS', 'PINPROPERTIES', 'SPECIALNETS', 'NETS',
            'BLOCKAGES', 'REGIONS', 'GROUPS', 'FILLS', 'SCANCHAINS', 'STYLES', 'SLOTS',
            'PROPERTYDEFINITIONS'}
NAMED = {'VIAS', 'NONDEFAULTRULES', 'COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS', 'REGIONS',
         'GROUPS'}
WIRING = {'ROUTED', 'FIXED', 'COVER', 'NOSHIELD'}


class ParseError(Exception):
    pass


def tokens(path):
    with open(path, encoding='latin-1') as file:
        text = file.read()
    comments = 0
    lines = []
    for line in text.splitlines():
        if line.lstrip().startswith('#'):
            comments += 1
        else:
            lines.append(line)
    return ' '.join(lines).split(), comments


def statements(words, start, path):
    statement = []
    i = start
    while i < len(words):
        if words[i] == ';':
            return statement, i + 1
        statement.append(words[i])
        i += 1
    raise ParseError(f'{path}: statement {" ".join(statement[:6])} has no end')


def read_def(path):
    words, comments = tokens(path)
    design = {'top': [], 'sections': {}, 'comments': comments}
    i = 0
    while i < len(words):
        if words[i] == 'END' and words[i + 1:i + 2] == ['DESIGN']:
            return design
        keyword = words[i]
        if keyword in SECTIONS:
            header, i = statements(words, i, path)
            entries = []
            while True:
                if i >= len(words):
                    raise ParseError(f'{path}: section {keyword} has no END')
                if words[i] == 'END':
                    if words[i + 1:i + 2] != [keyword]:
                        raise ParseError(f'{path}: section {keyword} ends with END {words[i + 1]}')
                    i += 2
                    break
                entry, i = statements(words, i, path)
                entries.append(entry)
            if keyword in design['sections']:
                raise ParseError(f'{path}: section {keyword} appears twice')
            design['sections'][keyword] = (header, entries)
        else:
            statement, i = statements(words, i, path)
            design['top'].append(statement)
    raise ParseError(f'{path}: no END DESIGN')


def named(entries, section, path):
    table = {}
    for entry in entries:
        if len(entry) < 2 or entry[0] != '-':
            raise ParseError(f'{path}: entry of {section} has no name: {" ".join(entry[:6])}')
        if entry[1] in table:
            raise ParseError(f'{path}: {section} has {entry[1]} twice')
        table[entry[1]] = entry
    return table


# connections, properties and wiring statements of a NETS entry
def split_net(entry, path):
    name = entry[1]
    connections = []
    properties = []
    wiring = []
    i = 2
    while i < len(entry) and entry[i] == '(':
        end = entry.index(')', i)
        connections.append(tuple(entry[i + 1:end]))
        i = end + 1
    while i < len(entry):
        if entry[i] != '+' or i + 1 >= len(entry):
            raise ParseError(f'{path}: net {name}: cannot read {" ".join(entry[i:i + 6])}')
        keyword = entry[i + 1]
        j = i + 2
        while j < len(entry) and entry[j] != '+':
            j += 1
        if keyword in WIRING:
            statement = []
            for word in entry[i + 2:j]:
                if word == 'NEW':
                    wiring.append((keyword, tuple(statement)))
                    statement = []
                else:
                    statement.append(word)
            wiring.append((keyword, tuple(statement)))
        else:
            properties.append(tuple(entry[i + 1:j]))
        i = j
    return collections.Counter(connections), properties, collections.Counter(wiring)


# routing layers from the bottom up, and the layers of each via
def read_lef(paths):
    layers = []
    kinds = {}
    vias = {}
    for path in paths:
        with open(path, encoding='latin-1') as file:
            lines = [line.split('#')[0].split() for line in file]
        i = 0
        while i < len(lines):
            words = lines[i]
            if words[:1] == ['LAYER'] and len(words) == 2:
                name = words[1]
                i += 1
                while i < len(lines) and lines[i][:2] != ['END', name]:
                    if lines[i][:1] == ['TYPE'] and name not in kinds:
                        kinds[name] = lines[i][1]
                        layers.append(name)
                    i += 1
            elif words[:1] == ['VIA'] and len(words) >= 2 and ';' not in words:
                name = words[1]
                via_layers = []
                i += 1
                while i < len(lines) and lines[i][:2] != ['END', name]:
                    if lines[i][:1] == ['LAYER']:
                        via_layers.append(lines[i][1])
                    i += 1
                vias[name] = via_layers
            i += 1
    metals = [layer for layer in layers if kinds[layer] == 'ROUTING']
    if not metals:
        raise ParseError('the LEF files define no routing layer')
    return metals, vias


def def_vias(entries):
    vias = {}
    for entry in entries:
        words = entry[2:]
        via_layers = []
        for i, word in enumerate(words):
            if word == 'LAYERS':
                via_layers.extend(words[i + 1:i + 4])
            elif word in ('RECT', 'POLYGON') and i + 1 < len(words):
                via_layers.append(words[i + 1])
        vias[entry[1]] = via_layers
    return vias


# layer, wire length and vias of a statement of regular wiring
def shapes(statement, units, via_top, net, path):
    layer = statement[0]
    lengths = collections.Counter()
    vias = []
    points = []
    virtual = False
    i = 1
    while i < len(statement):
        word = statement[i]
        if word == '(':
            end = statement.index(')', i)
            values = statement[i + 1:end]
            point = []
            for axis, value in enumerate(values[:2]):
                if value == '*':
                    if not points:
                        raise ParseError(f'{path}: net {net}: * without a point before it')
                    point.append(points[-1][axis])
                else:
                    point.append(int(value))
            if points and not virtual:
                step = abs(point[0] - points[-1][0]) + abs(point[1] - points[-1][1])
                lengths[layer] += step / units
            points.append(tuple(point))
            virtual = False
            i = end + 1
        elif word == 'VIRTUAL':
            virtual = True
            i += 1
        elif word == 'TAPER':
            i += 1
        elif word in ('TAPERRULE', 'STYLE', 'MASK'):
            i += 2
        elif word == 'RECT':
            i = statement.index(')', i) + 1
        elif re.match(r'^[A-Za-z_]', word):
            if word not in via_top:
                raise ParseError(f'{path}: net {net}: via {word} is in neither the LEF nor VIAS')
            vias.append(word)
            i += 1
            if i < len(statement) and statement[i] in ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'):
                i += 1
        else:
            raise ParseError(f'{path}: net {net}: cannot read {word} in {" ".join(statement)}')
    return layer, lengths, vias


def main():
    parser = argparse.ArgumentParser(
        description='Compares a spliced DEF with the DEF it started from: nets off the list keep '
                    'their wiring and connections, listed nets are wired within their layers, and '
                    'every other section is the same.')
    parser.add_argument('start', help='routed DEF before the change')
    parser.add_argument('spliced', help='DEF after the change')
    parser.add_argument('net_list', help='lines of NAME BOTTOM_LAYER TOP_LAYER')
    parser.add_argument('--lef', action='append', required=True,
                        help='technology LEF with the layers and vias (repeatable)')
    parser.add_argument('--changed', action='append', default=[], metavar='NET',
                        help='net off the list whose connections may differ (repeatable)')
    parser.add_argument('--component', action='append', default=[], metavar='NAME',
                        help='component whose entry may differ (repeatable)')
    args = parser.parse_args()

    metals, lef_vias = read_lef(args.lef)
    level = {layer: index + 1 for index, layer in enumerate(metals)}
    ranges = {}
    with open(args.net_list) as file:
        for number, line in enumerate(file, 1):
            if not line.strip() or line.lstrip().startswith('#'):
                continue
            fields = line.split()
            if len(fields) != 3 or fields[1] not in level or fields[2] not in level \
                    or level[fields[1]] > level[fields[2]]:
                raise ParseError(f'{args.net_list}:{number}: expected NAME BOTTOM TOP, '
                                 f'got {line.strip()!r}')
            if fields[0] in ranges:
                raise ParseError(f'{args.net_list}: {fields[0]} is listed twice')
            ranges[fields[0]] = (fields[1], fields[2])
    if not ranges:
        raise ParseError(f'{args.net_list} lists no net')

    start = read_def(args.start)
    spliced = read_def(args.spliced)
    units = None
    for statement in start['top']:
        if statement[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
            units = int(statement[3])
    if units is None:
        raise ParseError(f'{args.start}: no UNITS DISTANCE MICRONS')
    for design, path in ((start, args.start), (spliced, args.spliced)):
        for section in ('COMPONENTS', 'SPECIALNETS', 'NETS'):
            if section not in design['sections']:
                raise ParseError(f'{path}: no {section} section')

    differences = []

    def differ(text):
        differences.append(text)
        print(f'difference: {text}')

    # header statements and sections other than NETS
    if start['top'] != spliced['top']:
        for statement in set(map(tuple, start['top'])) ^ set(map(tuple, spliced['top'])):
            differ(f'header statement {" ".join(statement)[:100]} is in one file only')
        if set(map(tuple, start['top'])) == set(map(tuple, spliced['top'])):
            differ('header statements are in another order')
    for section in sorted(set(start['sections']) | set(spliced['sections'])):
        if section == 'NETS':
            continue
        if section not in start['sections'] or section not in spliced['sections']:
            differ(f'section {section} is in one file only')
            continue
        old_header, old_entries = start['sections'][section]
        new_header, new_entries = spliced['sections'][section]
        if section not in NAMED:
            if (old_header, old_entries) != (new_header, new_entries):
                differ(f'section {section} differs')
            continue
        allowed = set(args.component) if section == 'COMPONENTS' else set()
        if old_header != new_header and not allowed:
            differ(f'section {section} opens with {" ".join(new_header)} '
                   f'against {" ".join(old_header)}')
        old = named(old_entries, section, args.start)
        new = named(new_entries, section, args.spliced)
        for name in sorted(set(old) | set(new)):
            if old.get(name) != new.get(name) and name not in allowed:
                if name not in new:
                    differ(f'{section} entry {name} is missing')
                elif name not in old:
                    differ(f'{section} entry {name} is new')
                else:
                    differ(f'{section} entry {name} differs')

    # nets
    old_nets = named(start['sections']['NETS'][1], 'NETS', args.start)
    new_nets = named(spliced['sections']['NETS'][1], 'NETS', args.spliced)
    via_top = {}
    vias = dict(lef_vias)
    vias.update(def_vias(spliced['sections'].get('VIAS', ([], []))[1]))
    for name, via_layers in vias.items():
        metal_levels = [level[layer] for layer in via_layers if layer in level]
        if not metal_levels:
            raise ParseError(f'via {name} has no routing layer')
        via_top[name] = max(metal_levels)
    changed = set(args.changed)
    for name in sorted(changed - set(old_nets)):
        raise ParseError(f'--changed {name} is not a net of {args.start}')
    same = 0
    for name in sorted(set(old_nets) | set(new_nets)):
        if name in ranges:
            continue
        if name not in new_nets or name not in old_nets:
            differ(f'net {name} is {"missing" if name not in new_nets else "new"} and not listed')
            continue
        old_connections, old_properties, old_wiring = split_net(old_nets[name], args.start)
        new_connections, new_properties, new_wiring = split_net(new_nets[name], args.spliced)
        fine = True
        if old_wiring != new_wiring:
            lost = sum((old_wiring - new_wiring).values())
            gained = sum((new_wiring - old_wiring).values())
            differ(f'net {name} wiring differs: {lost} statements lost, {gained} gained')
            fine = False
        if (old_connections, old_properties) != (new_connections, new_properties) \
                and name not in changed:
            differ(f'net {name} connections or properties differ')
            fine = False
        same += fine

    # listed nets
    print(f'{"net":50} {"range":7} {"same":>5} {"new":>5} {"vias":>5}  um by layer')
    within = 0
    for name, (bottom, top) in ranges.items():
        if name not in new_nets:
            differ(f'listed net {name} is not in {args.spliced}')
            continue
        connections, _, wiring = split_net(new_nets[name], args.spliced)
        old_wiring = collections.Counter()
        if name in old_nets:
            old_wiring = split_net(old_nets[name], args.start)[2]
        unchanged = wiring & old_wiring
        lengths = collections.Counter()
        via_count = 0
        outside = 0
        fine = True
        if sum(connections.values()) > 1 and not wiring:
            differ(f'listed net {name} has no wiring')
            fine = False
        for item in wiring:
            _, statement = item
            layer, statement_lengths, vias = shapes(statement, units, via_top, name, args.spliced)
            if layer not in level:
                raise ParseError(f'{args.spliced}: net {name}: {layer} is not a routing layer')
            for layer_name, length in statement_lengths.items():
                lengths[layer_name] += length * wiring[item]
            via_count += len(vias) * wiring[item]
            # wire on M1, which holds the pins, is open to every range
            wrong = []
            if level[layer] != 1 and not level[bottom] <= level[layer] <= level[top]:
                wrong.append(f'wire on {layer}, outside {bottom} to {top}')
            wrong.extend(f'via {via}, above {top}' for via in vias if via_top[via] > level[top])
            if not wrong:
                continue
            # a statement as it stands in the start DEF needs no new mask, so only new ones count
            if item in unchanged:
                outside += wiring[item]
                continue
            for text in wrong:
                differ(f'listed net {name} has {text}')
            fine = False
        within += fine
        by_layer = ', '.join(f'{layer} {lengths[layer]:.2f}' for layer in metals if lengths[layer])
        print(f'{name:50} {bottom + "-" + top:7} {sum(unchanged.values()):5} '
              f'{sum((wiring - unchanged).values()):5} {via_count:5}  {by_layer}')
        if outside:
            print(f'note: {name} keeps {outside} statements of the start DEF '
                  f'outside {bottom} to {top}')

    print(f'wiring check: {same} of {len(set(old_nets) - set(ranges))} other nets the same, '
          f'{within} of {len(ranges)} listed nets within their layers, '
          f'{len(differences)} differences, '
          f'{start["comments"]} and {spliced["comments"]} comment lines not compared')
    return 1 if differences else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError, KeyError, ParseError) as error:
        print(f'wiring check: cannot parse: {error}', file=sys.stderr)
        sys.exit(2)
