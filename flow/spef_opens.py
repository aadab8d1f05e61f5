#!/usr/bin/env python3
"""Open nets in an extracted SPEF file.

A net is open when the resistors of its *RES section do not join every pin
of its *CONN section. The ECO runs this on each extraction of the routed
wires, since the router can write a net back with a piece missing and say
nothing until a later round routes near it.

Exit status 0 when every net with two or more pins is joined, 1 when a net
is open, 2 when the file is missing or cannot be read.
"""

import argparse
import sys


def read_spef(path):
    """Yield (net name, pins, resistor edges) for every *D_NET of the file."""
    names = {}
    section = None
    net = None
    pins = []
    edges = []
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == '*NAME_MAP':
                section = 'map'
                continue
            if section == 'map' and head.startswith('*') and head[1:].isdigit():
                if len(words) != 2:
                    raise ValueError(f'line {number}: name map entry not understood')
                names[head] = words[1]
                continue
            if head == '*D_NET':
                if net is not None:
                    raise ValueError(f'line {number}: *D_NET inside net {net}')
                if len(words) != 3:
                    raise ValueError(f'line {number}: *D_NET line not understood')
                net, pins, edges, section = names.get(words[1], words[1]), [], [], 'net'
                continue
            if net is None:
                if head in ('*CONN', '*CAP', '*RES', '*END'):
                    raise ValueError(f'line {number}: {head} outside a net')
                continue
            if head in ('*CONN', '*CAP', '*RES'):
                section = head
                continue
            if head == '*END':
                yield net, pins, edges
                net, section = None, None
                continue
            if section == '*CONN':
                if head not in ('*I', '*P') or len(words) < 3:
                    raise ValueError(f'line {number}: connection not understood')
                pins.append(words[1])
            elif section == '*RES':
                if len(words) != 4:
                    raise ValueError(f'line {number}: resistor not understood')
                edges.append((words[1], words[2]))
    if net is not None:
        raise ValueError(f'net {net} has no *END')


def joined(pins, edges):
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in edges:
        parent[root(a)] = root(b)
    return len({root(pin) for pin in pins})


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('spef')
    args = parser.parse_args()
    try:
        nets = 0
        opens = []
        for net, pins, edges in read_spef(args.spef):
            nets += 1
            if len(pins) < 2:
                continue
            parts = joined(pins, edges)
            if parts > 1:
                opens.append((net, len(pins), parts))
    except (OSError, ValueError) as error:
        print(f'spef_opens: {args.spef}: {error}')
        return 2
    if nets == 0:
        print(f'spef_opens: {args.spef}: no net read')
        return 2
    for net, count, parts in opens:
        print(f'spef_opens: open net {net}: {count} pins in {parts} parts')
    print(f'spef_opens: {nets} nets read, {len(opens)} open')
    return 1 if opens else 0


if __name__ == '__main__':
    sys.exit(main())
