#!/usr/bin/env python3
import argparse
import re
import sys

ROUTING = re.compile(r'^\s*(\+ (ROUTED|FIXED|COVER|NOSHIELD)|NEW) ')


class SpliceError(Exception):
    pass


def read_list(path):
    names = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if not line.strip() or line.lstrip().startswith('#'):
                continue
            fields = line.split()
            if len(fields) != 3:
                raise SpliceError(f'{path}:{number}: expected NAME BOTTOM TOP, '
                                  f'got {line.strip()!r}')
            names.append(fields[0])
    if not names:
        raise SpliceError(f'{path} lists no net')
    if len(set(names)) != len(names):
        raise SpliceError(f'{path} lists a net twice')
    return names


def ends_statement(line):
    text = line.rstrip()
    return text.endswith(';') and not text.endswith('\\;')


# first line and the line after the last of each entry of NETS
def net_entries(lines, path):
    try:
        first = next(i for i, line in enumerate(lines) if re.match(r'NETS \d+ ;', line))
        last = next(i for i in range(first, len(lines)) if lines[i].strip() == 'END NETS')
    except StopIteration:
        raise SpliceError(f'{path} has no NETS section') from None
    entries = {}
    i = first + 1
    while i < last:
        match = re.match(r'\s*- (\S+)', lines[i])
        if not match:
            raise SpliceError(f'{path}:{i + 1}: expected a net, got {lines[i].strip()!r}')
        start = i
        while not ends_statement(lines[i]):
            i += 1
            if i >= last:
                raise SpliceError(f'{path}: net {match.group(1)} runs into END NETS')
        entries[match.group(1)] = (start, i + 1)
        i += 1
    return entries


def special_names(lines):
    names = set()
    inside = False
    for line in lines:
        if re.match(r'SPECIALNETS \d+ ;', line):
            inside = True
        elif line.strip() == 'END SPECIALNETS':
            break
        elif inside:
            match = re.match(r'\s*- (\S+)', line)
            if match:
                names.add(match.group(1))
    return names


# connections and properties, without the wiring
def head(lines):
    words = []
    for line in lines:
        if ROUTING.match(line):
            continue
        words.extend(line.split())
    if words and words[-1] == ';':
        words.pop()
    return words


def main():
    parser = argparse.ArgumentParser(
        description='Puts the routed NETS entries of the listed nets from the scratch DEF into '
                    'the patched DEF and leaves every other line as it is.')
    parser.add_argument('patched', help='DEF of the patched design')
    parser.add_argument('scratch', help='DEF written by the scratch routing session')
    parser.add_argument('net_list', help='lines of NAME BOTTOM_LAYER TOP_LAYER')
    parser.add_argument('output', help='spliced DEF')
    args = parser.parse_args()
    patched_path, scratch_path = args.patched, args.scratch
    names = read_list(args.net_list)
    # latin-1 maps every byte to one character, so lines go out exactly as they came in
    with open(patched_path, encoding='latin-1', newline='') as file:
        patched = file.read().splitlines(keepends=True)
    with open(scratch_path, encoding='latin-1', newline='') as file:
        scratch = file.read().splitlines(keepends=True)
    patched_nets = net_entries(patched, patched_path)
    scratch_nets = net_entries(scratch, scratch_path)

    problems = []
    for name in names:
        if name not in patched_nets:
            problems.append(f'{name} is not a net of {patched_path}')
        elif name not in scratch_nets:
            where = 'only in SPECIALNETS' if name in special_names(scratch) else 'missing'
            problems.append(f'{name} is {where} in {scratch_path}')
        else:
            entry = scratch[slice(*scratch_nets[name])]
            old = head(patched[slice(*patched_nets[name])])
            new = head(entry)
            if old != new:
                problems.append(f'{name} has other connections in {scratch_path}: '
                                f'{" ".join(new)} against {" ".join(old)}')
            elif new.count('(') > 1 and not any(ROUTING.match(line) for line in entry):
                problems.append(f'{name} has no wiring in {scratch_path}')
    if problems:
        raise SpliceError('\n'.join(problems))

    # scratch lines take the DEF's own line ends
    ending = '\r\n' if patched[0].endswith('\r\n') else '\n'
    replaced = {patched_nets[name][0]: name for name in names}
    output = []
    i = 0
    removed = added = 0
    while i < len(patched):
        if i in replaced:
            name = replaced[i]
            start, end = patched_nets[name]
            lines = [line.rstrip('\r\n') + ending for line in scratch[slice(*scratch_nets[name])]]
            output.extend(lines)
            removed += end - start
            added += len(lines)
            i = end
        else:
            output.append(patched[i])
            i += 1
    with open(args.output, 'w', encoding='latin-1', newline='') as file:
        file.writelines(output)
    print(f'splice: {len(names)} nets from {scratch_path}, {removed} lines replaced by {added}, '
          f'{len(output)} lines written to {args.output}')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, SpliceError) as error:
        print(f'splice: {error}', file=sys.stderr)
        sys.exit(1)
