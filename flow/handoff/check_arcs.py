#!/usr/bin/env python3
"""Timing arcs of a view's ports"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'\\\n', ' ', text)
    return TOKEN.findall(text)


def parse(text):
    """Nested groups as (kind, arguments, attributes, children)"""
    stream = tokens(text)
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group(kind, arguments):
        nonlocal position
        attributes = {}
        children = []
        while position < len(stream):
            token = stream[position]
            if token == '}':
                position += 1
                return (kind, arguments, attributes, children)
            name = token
            position += 1
            if position >= len(stream):
                break
            if stream[position] == ':':
                end = stream.index(';', position)
                attributes[name] = ' '.join(value(t) for t in stream[position + 1:end])
                position = end + 1
            elif stream[position] == '(':
                end = stream.index(')', position)
                inner = [value(t) for t in stream[position + 1:end] if t != ',']
                position = end + 1
                if position < len(stream) and stream[position] == '{':
                    position += 1
                    children.append(group(name, inner))
                elif position < len(stream) and stream[position] == ';':
                    position += 1
                else:
                    raise ValueError(f'unexpected token after {name}(...): {stream[position:position + 1]}')
            else:
                raise ValueError(f'unparsed Liberty statement at {name!r}')
        raise ValueError(f'group {kind}({" ".join(arguments)}) is not closed')

    if not stream or stream[0] != 'library':
        raise ValueError('no library group')
    position = 1
    if stream[position] != '(':
        raise ValueError('no library name')
    end = stream.index(')', position)
    name = [value(t) for t in stream[position + 1:end]]
    if stream[end + 1:end + 2] != ['{']:
        raise ValueError('no library group')
    position = end + 2
    return group('library', name)


def pins(node):
    kind, arguments, attributes, children = node
    if kind == 'pin':
        yield node
    for child in children:
        yield from pins(child)


def main():
    parser = argparse.ArgumentParser(description='Fail on a port of a timing view without its arcs.')
    parser.add_argument('lib')
    parser.add_argument('--exempt', nargs='*', default=[], metavar='PATTERN',
                        help='ports that need no arcs, as glob patterns (clock pins are exempt anyway)')
    args = parser.parse_args()

    try:
        with open(args.lib) as stream:
            library = parse(stream.read())
    except (OSError, ValueError) as error:
        print(f'check_arcs: {args.lib}: {error}')
        return 1
    cells = [child for child in library[3] if child[0] == 'cell']
    if len(cells) != 1:
        print(f'check_arcs: {args.lib}: {len(cells)} cells, not one')
        return 1
    cell = cells[0]

    # Arcs by port
    directions = {}
    clocks = set()
    arcs = defaultdict(set)
    for _, arguments, attributes, children in pins(cell):
        name = arguments[0]
        directions[name] = attributes.get('direction')
        if attributes.get('clock') == 'true':
            clocks.add(name)
        for kind, _, timing, _ in children:
            if kind == 'timing':
                arcs[name].add((timing.get('timing_type', 'combinational'), timing.get('related_pin')))
    if not directions:
        print(f'check_arcs: {args.lib}: no pins')
        return 1

    # Judge each port
    missing = {}
    exempt = 0
    for name, direction in sorted(directions.items()):
        if name in clocks or any(fnmatch.fnmatchcase(name, pattern) for pattern in args.exempt):
            exempt += 1
            continue
        types = {timing_type for timing_type, related in arcs[name] if related in clocks}
        if direction == 'input':
            lacks = [role for role, timing_type in (('setup', 'setup_rising'), ('hold', 'hold_rising'))
                     if timing_type not in types]
        elif direction == 'output':
            lacks = [] if types & {'rising_edge', 'falling_edge'} else ['clock to output']
        else:
            lacks = [f'direction {direction}']
        if lacks:
            missing[name] = lacks

    checked = len(directions) - exempt
    print(f'{args.lib}: {checked} ports checked, {exempt} exempt or clocks ({", ".join(sorted(clocks))})')
    if not missing:
        print(f'{args.lib}: every checked port has its arcs')
        return 0

    # Fold bus bits into one line per bus and lack
    folded = defaultdict(list)
    for name, lacks in missing.items():
        bus = re.match(r'(.*)\[(\d+)\]$', name)
        key = (bus.group(1) if bus else name, ', '.join(lacks))
        folded[key].append(int(bus.group(2)) if bus else None)
    for (port, lacks), bits in sorted(folded.items()):
        width = f' ({len(bits)} bits)' if bits[0] is not None else ''
        print(f'  {port}{width}: no {lacks}')
    print(f'{args.lib}: {len(missing)} of {checked} ports without their arcs')
    return 1


if __name__ == '__main__':
    sys.exit(main())
