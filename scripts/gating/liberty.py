# ==============================================================================
# liberty.py : cell powers and capacitances from a Liberty file
# ==============================================================================

import re

import numpy

TOKEN = re.compile(r"""
    (?P<space>\s+|\\\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"]+)
""", re.X | re.S)


class LibertyError(Exception):
    pass


class Group:
    __slots__ = ("kind", "names", "attributes", "groups")

    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or name in group.names)]

    def one(self, kind, name=None):
        found = self.find(kind, name)
        if len(found) != 1:
            raise LibertyError(f"{self.kind} {self.names}: {len(found)} groups {kind} {name or ''}")
        return found[0]


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        yield value[1:-1] if kind == "string" else value


def parse(path, cells):
    """Reads the library, keeping the named cells only."""
    with open(path) as handle:
        text = handle.read()
    stream = list(tokens(text))
    library = Group("library", [])
    stack = [library]
    position = 0
    skip = 0
    while position < len(stream):
        word = stream[position]
        if word == "}":
            if skip:
                skip -= 1
            else:
                stack.pop()
            position += 1
            continue
        following = stream[position + 1] if position + 1 < len(stream) else None
        if following == ":":
            end = stream.index(";", position)
            if not skip:
                stack[-1].attributes[word] = " ".join(stream[position + 2:end])
            position = end + 1
            continue
        if following == "(":
            close = stream.index(")", position)
            arguments = [item for item in stream[position + 2:close] if item != ","]
            after = stream[close + 1] if close + 1 < len(stream) else None
            if after == "{":
                if skip or (word == "cell" and arguments[0] not in cells):
                    skip += 1
                else:
                    group = Group(word, arguments)
                    stack[-1].groups.append(group)
                    stack.append(group)
                position = close + 2
                continue
            if not skip:
                stack[-1].attributes[word] = arguments
            position = close + 2 if after == ";" else close + 1
            continue
        raise LibertyError(f"{path}: cannot read near {' '.join(stream[position:position + 6])}")
    if len(stack) != 1:
        raise LibertyError(f"{path}: unbalanced braces")
    return library.one("library")


def values(group):
    rows = [[float(item) for item in row.split(",")] for row in group.attributes["values"]]
    return numpy.array(rows)


def axis(group, name):
    text = group.attributes.get(name)
    if text is None:
        return None
    return numpy.array([float(item) for item in text[0].split(",")])


def lookup(group, slew, load=None):
    """Table value at an input slew and an output load, linear between points."""
    table = values(group)
    slews = axis(group, "index_1")
    loads = axis(group, "index_2")
    if slews is None:
        raise LibertyError(f"{group.kind}: table without index_1")
    if slew < slews[0] or slew > slews[-1]:
        raise LibertyError(f"{group.kind}: slew {slew} outside {slews[0]} to {slews[-1]}")
    if loads is None or table.shape[1] == 1:
        column = table[:, 0] if table.shape[0] == len(slews) else table[0]
        return float(numpy.interp(slew, slews, column))
    if load is None:
        raise LibertyError(f"{group.kind}: a two-dimensional table needs a load")
    if load < loads[0] or load > loads[-1]:
        raise LibertyError(f"{group.kind}: load {load} outside {loads[0]} to {loads[-1]}")
    by_load = [numpy.interp(load, loads, row) for row in table]
    return float(numpy.interp(slew, slews, by_load))


def pin(library, cell, name):
    return library.one("cell", cell).one("pin", name)


def capacitance(library, cell, name):
    return float(pin(library, cell, name).attributes["capacitance"])


def area(library, cell):
    return float(library.one("cell", cell).attributes["area"])


def internal_energy(library, cell, name, slew, load=None, related=None, when=None):
    """Mean rise plus fall internal energy of a pin over its matching conditions."""
    energies = []
    for group in pin(library, cell, name).find("internal_power"):
        if related is not None and group.attributes.get("related_pin") != related:
            continue
        if when is not None and not when(group.attributes.get("when", "")):
            continue
        rise = group.find("rise_power")
        fall = group.find("fall_power")
        if len(rise) != 1 or len(fall) != 1:
            raise LibertyError(f"{cell}/{name}: internal power without one rise and one fall table")
        energies.append(lookup(rise[0], slew, load) + lookup(fall[0], slew, load))
    if not energies:
        raise LibertyError(f"{cell}/{name}: no internal power matches")
    return sum(energies) / len(energies), len(energies)
