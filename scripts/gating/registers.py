# ==============================================================================
# registers.py : registers and enables of the word-level netlist
# ==============================================================================

import json
import re

REGISTER_TYPES = ("$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$sdffce",
                  "$aldff", "$aldffe", "$dffsr", "$dffsre")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*$")
INDEX = re.compile(r"\[\d+\]")

# Pins that a clock net is traced through, back to a port
CLOCK_THROUGH = {
    "sg13g2_slgcp_1": ("CLK",),
    "sg13g2_lgcp_1": ("CLK",),
    "sg13g2_mux2_1": ("A0", "A1"),
    "sg13g2_mux2_2": ("A0", "A1"),
    "sg13g2_dlygate4sd3_1": ("A",),
    "sg13g2_buf_1": ("A",),
    "sg13g2_IOPadIn": ("pad",),
}


class NetlistError(Exception):
    pass


def number(text):
    if isinstance(text, int):
        return text
    return int(text, 2)


# ------------------------------------------------------------------------------
# Bit names from the JSON netlist
# ------------------------------------------------------------------------------

class Net:
    """Names of the bits of one flat module."""

    def __init__(self, module):
        self.names = {}
        self.wires = {}
        for name, net in module["netnames"].items():
            offset = net.get("offset", 0)
            upto = net.get("upto", 0)
            self.wires[name] = net
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                position = offset + (len(net["bits"]) - 1 - index if upto else index)
                self.names.setdefault(bit, []).append((name, position, len(net["bits"])))
        for bit in self.names:
            self.names[bit].sort(key=lambda entry: (int("$" in entry[0]), entry[2] != 1, len(entry[0]), entry[0]))

    def name(self, bit):
        if isinstance(bit, str):
            return f"1'b{bit}"
        if bit not in self.names:
            raise NetlistError(f"bit {bit} has no wire name")
        name, position, width = self.names[bit][0]
        return name if width == 1 else f"{name}[{position}]"

    def reference(self, bit):
        """Hierarchical reference below the design instance, for the harness."""
        name, position, width = self.names[bit][0]
        identifier = name if SIMPLE_NAME.match(name) else f"\\{name} "
        return identifier if width == 1 else f"{identifier}[{position}]"


# ------------------------------------------------------------------------------
# Port names from the RTLIL of the registers
# ------------------------------------------------------------------------------

SIGNAL = re.compile(r"\{|\}|\[(\d+)(?::(\d+))?\]|(\\\S+|\$\S+)|(\d+'[01xzm-]*)")


def chunks(text):
    """Wire chunks of an RTLIL signal, most significant first: (wire, msb, lsb)."""
    found = []
    for match in SIGNAL.finditer(text):
        index, low, wire, constant = match.groups()
        if wire is not None:
            found.append([wire[1:] if wire.startswith("\\") else wire, None, None])
        elif index is not None:
            if not found or found[-1][1] is not None:
                raise NetlistError(f"index without a wire in {text!r}")
            found[-1][1] = int(index)
            found[-1][2] = int(low) if low is not None else int(index)
        elif constant is not None:
            found.append([None, None, None])
    return found


def port_names(path):
    """Signal text of the CLK, EN and Q ports of every register cell."""
    ports = {}
    cell = None
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 2)
            if words[:1] == ["cell"]:
                name = words[2].strip()
                cell = ports.setdefault(name[1:] if name.startswith("\\") else name, {})
            elif words[:1] == ["end"]:
                cell = None
            elif cell is not None and words[:1] == ["connect"]:
                pin, signal = words[1], words[2].strip()
                cell[pin.lstrip("\\")] = signal
    return ports


def signal_label(signal):
    text = re.sub(r"\\(\S+) \[", r"\1[", signal.strip())
    return text[1:] if text.startswith("\\") else text


def public(name):
    return name is not None and "$" not in name


def output_names(signal, widths):
    """Label and synthesis names of a register output, whole wires where it can.

    A register that drives a whole wire is listed by that wire's name, and a
    slice of a wider wire bit by bit as name[index]. A bit on a wire without
    a public name makes the register unlistable.
    """
    parts = chunks(signal)
    names = []
    labels = []
    listable = True
    for wire, msb, lsb in parts:
        if not public(wire):
            listable = False
            if wire is not None:
                labels.append(wire)
            continue
        if msb is None or (widths.get(wire) == msb - lsb + 1 and lsb == 0):
            names.append(wire)
            labels.append(wire)
        else:
            names += [f"{wire}[{index}]" for index in range(lsb, msb + 1)]
            labels.append(f"{wire}[{msb}:{lsb}]" if msb != lsb else f"{wire}[{msb}]")
    label = next((text for text in labels if "$" not in text), labels[0] if labels else signal)
    return label, names, listable


def flow_flops(path):
    """Flop names of the flow's synthesis, less the cell type suffix."""
    bases = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            name = line.split("/", 1)[-1]
            if "$_" not in name:
                raise NetlistError(f"{path}: {name} is not a flop named by its output")
            bases.add(name[:name.index("$_")])
    if not bases:
        raise NetlistError(f"{path}: no flop with an enable")
    return bases


def surviving(names, bases):
    """Names that the flow's flops still carry, and the number of those flops."""
    kept = []
    count = 0
    for name in names:
        if name in bases:
            kept.append(name)
            count += 1
            continue
        bits = sum(1 for base in bases if base.startswith(name + "[") and INDEX.fullmatch(base[len(name):]))
        if bits:
            kept.append(name)
            count += bits
    return kept, count


# ------------------------------------------------------------------------------
# Clock roots and the register list
# ------------------------------------------------------------------------------

def unit(name):
    parts = name.split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def load(path, top):
    with open(path) as handle:
        design = json.load(handle)
    if top not in design["modules"]:
        raise NetlistError(f"{path}: no module {top}")
    return design["modules"][top]


def drivers(module):
    driven = {}
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) != "output":
                continue
            for bit in bits:
                if not isinstance(bit, str):
                    driven[bit] = (name, cell, pin)
    return driven


def clock_roots(bit, module, driven, ports):
    roots = set()
    pending = [bit]
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in ports:
            roots.add(ports[bit])
            continue
        if bit not in driven:
            raise NetlistError(f"clock bit {bit} has no driver")
        name, cell, pin = driven[bit]
        through = CLOCK_THROUGH.get(cell["type"])
        if through is None:
            raise NetlistError(f"clock passes through {name} ({cell['type']}), which the trace does not know")
        for source in through:
            pending += [b for b in cell["connections"][source] if not isinstance(b, str)]
    return roots


def registers(path, rtlil, flops, top):
    module = load(path, top)
    bases = flow_flops(flops)
    ports_of = port_names(rtlil)
    widths = {name: len(net["bits"]) for name, net in module["netnames"].items()}
    net = Net(module)
    driven = drivers(module)
    ports = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                ports[bit] = name

    found = []
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] not in REGISTER_TYPES:
            continue
        parameters = cell["parameters"]
        connections = cell["connections"]
        clock = connections["CLK"][0]
        roots = clock_roots(clock, module, driven, ports)
        entry = {
            "cell": name,
            "type": cell["type"],
            "bits": number(parameters["WIDTH"]),
            "clock": net.name(clock),
            "clock_reference": net.reference(clock),
            "clock_edge": "posedge" if number(parameters["CLK_POLARITY"]) else "negedge",
            "domain": "+".join(sorted(roots)),
            "enable": None,
        }
        if name not in ports_of or "Q" not in ports_of[name]:
            raise NetlistError(f"{rtlil}: no output of {name}")
        entry["register"], entry["q"], entry["listable"] = output_names(ports_of[name]["Q"], widths)
        entry["clock_label"] = signal_label(ports_of[name]["CLK"])
        if "EN" in ports_of[name]:
            entry["enable_label"] = signal_label(ports_of[name]["EN"])
        if "EN" in connections:
            enable = connections["EN"][0]
            if isinstance(enable, str):
                raise NetlistError(f"{name}: constant enable")
            entry["enable"] = net.name(enable)
            entry["enable_reference"] = net.reference(enable)
            entry["enable_polarity"] = number(parameters["EN_POLARITY"])
            entry["flow_names"], entry["flow_bits"] = surviving(entry["q"], bases)
        entry["unit"] = unit(entry["register"])
        found.append(entry)

    memories = []
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] == "$mem_v2":
            parameters = cell["parameters"]
            memories.append({
                "cell": name,
                "words": number(parameters["SIZE"]),
                "bits": number(parameters["WIDTH"]),
                "write_ports": number(parameters["WR_PORTS"]),
                "clocked_read": "1" in parameters["RD_CLK_ENABLE"],
            })
    return found, memories
