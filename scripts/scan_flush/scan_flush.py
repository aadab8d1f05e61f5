#!/usr/bin/env python3
# ============================================================================
# scan_flush.py : traces and flushes the four scan chains
# ============================================================================

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError, bit_name  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
BENCH = os.path.join(ROOT, "tests", "scan_flush", "scan_flush_tb.sv")
BENCH_TOP = "scan_flush_tb"
CLOCK_GATE_MODELS = os.path.join(HERE, "clock_gate_cells.v")
WRITE_NETLIST = os.path.join(HERE, "write_netlist.tcl")

CHAINS = 4
SCAN_IN = "smp_data"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"
TEST_MODE = "test_mode"
SHIFT_CLOCK = "core_clk"
MAX_DEPTH = 16000

SRAM_MACROS = ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")
SRAM_CORES = ("RM_IHPSG13_2P_core_behavioral_bm_bist_ideal", "RM_IHPSG13_1P_core_behavioral_bm_bist")

# Cells that pass one input to one output: (input, output, inverting)
PASS_CELLS = (
    (re.compile(r"sg13g2_buf_\d+$"), "A", "X", False),
    (re.compile(r"sg13g2_dlygate4sd\d_\d+$"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", True),
    (re.compile(r"sg13g2_IOPadIn$"), "pad", "p2c", False),
    (re.compile(r"sg13g2_IOPadOut\d+mA$"), "c2p", "pad", False),
)
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PLAIN_FLOP = re.compile(r"sg13g2_df\w+$")
AND_GATE = re.compile(r"sg13g2_and2_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
CLOCK_MUX = re.compile(r"sg13g2_mux2_\d+$")


class CheckError(Exception):
    pass


def require(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"missing {what}: {path}")
    return path


def run(command, log_path, deadline, what, env=None):
    start = time.time()
    timeout = max(1, int(deadline - start))
    # The tool gets a process group of its own, so that a time-out or an
    # interrupt also ends the processes that it starts
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, text=True,
                                       env=env, start_new_session=True)
        except FileNotFoundError:
            raise CheckError(f"missing tool: {command[0]}")
        try:
            status = process.wait(timeout=timeout)
        except BaseException as interrupt:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            if not isinstance(interrupt, subprocess.TimeoutExpired):
                raise
            raise CheckError(f"time-out after {timeout} s in {what}, see {log_path}")
    with open(log_path) as log:
        output = log.read()
    if status != 0:
        tail = "\n".join(output.splitlines()[-15:])
        raise CheckError(f"{what} ended with exit {status}, see {log_path}\n{tail}")
    return output, time.time() - start


# ----------------------------------------------------------------------------
# Cell models and pin directions
# ----------------------------------------------------------------------------

def kit_files():
    flow_home = os.environ.get("FLOW_HOME")
    pdk = os.environ.get("PDK_ROOT")
    if not flow_home or not pdk:
        raise CheckError("FLOW_HOME and PDK_ROOT must be set")
    platform = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lib")
    sram = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    return {
        "liberty": [require(os.path.join(platform, "sg13g2_stdcell_typ_1p20V_25C.lib"), "cell Liberty"),
                    require(os.path.join(platform, "sg13g2_io_typ_1p2V_3p3V_25C.lib"), "pad Liberty")],
        "srams": [require(os.path.join(sram, name + ".v"), "kit SRAM model")
                  for name in SRAM_MACROS + SRAM_CORES],
    }


def liberty_models(liberty, work, deadline):
    """Functional models of the kit's cells and pads, written by Yosys from Liberty."""
    models = []
    for path in liberty:
        target = os.path.join(work, os.path.basename(path).replace(".lib", "_models.v"))
        script = f"read_liberty -ignore_miss_func {path}; write_verilog -noattr {target}"
        run(["yosys", "-q", "-p", script], target + ".log", deadline, "Yosys model writing")
        models.append(require(target, "cell models"))
    return models


def pin_directions(paths):
    directions = {}
    module = None
    declaration = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire|reg)?\s*(\[[^\]]*\])?\s*([^;]+);")
    for path in paths:
        with open(path) as handle:
            for line in handle:
                start = re.match(r"\s*module\s+(\w+)", line)
                if start:
                    module = directions.setdefault(start.group(1), {})
                    continue
                found = declaration.match(line)
                if found and module is not None:
                    for name in found.group(3).split(","):
                        module[name.strip()] = found.group(1)
    return directions


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

class Tracer:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.drivers = {}
        missing = set()
        for instance in netlist.instances.values():
            pins = directions.get(instance.cell)
            if pins is None:
                missing.add(instance.cell)
                continue
            for pin, bits in instance.pins.items():
                if pins.get(pin) in ("output", "inout"):
                    for bit in bits:
                        self.drivers.setdefault(netlist.net(bit), []).append((instance, pin))
        if missing:
            raise CheckError("no model for cells: " + ", ".join(sorted(missing)))
        self.ports = {}
        for name, direction in netlist.ports.items():
            bits = netlist.widths.get(name)
            indices = [None] if bits is None else range(min(bits), max(bits) + 1)
            for index in indices:
                self.ports[netlist.net((name, index))] = (bit_name((name, index)), direction)
        self.enable_nets = self.forward_nets(netlist.port_net(SCAN_ENABLE))
        self.clock_roots = {}

    def forward_nets(self, net):
        """Nets that carry a signal unchanged through buffers and pads."""
        found = {net}
        pending = [net]
        while pending:
            current = pending.pop()
            for instance, pin, _ in self.netlist.loads(current):
                passing = self.pass_cell(instance.cell)
                if passing and pin == passing[0] and not passing[2]:
                    following = self.netlist.pin_net(instance, passing[1])
                    if following is not None and following not in found:
                        found.add(following)
                        pending.append(following)
        return found

    @staticmethod
    def pass_cell(cell):
        for pattern, source, target, inverting in PASS_CELLS:
            if pattern.match(cell):
                return source, target, inverting
        return None

    def port(self, net, direction):
        name, port_direction = self.ports.get(net, (None, None))
        return name if port_direction == direction else None

    def forward(self, net, inverted, seen):
        """Scan flop inputs, scan output gates and scan output ports that a net reaches."""
        hits = []
        port = self.port(net, "output")
        if port and port.startswith(SCAN_OUT + "["):
            hits.append(("port", port, inverted))
        for instance, pin, _ in self.netlist.loads(net):
            if SCAN_FLOP.match(instance.cell) and pin == "SCD":
                hits.append(("flop", instance, inverted))
                continue
            if AND_GATE.match(instance.cell) and pin in ("A", "B"):
                other = self.netlist.pin_net(instance, "B" if pin == "A" else "A")
                if other in self.enable_nets:
                    hits.append(("gate", instance, inverted))
                continue
            passing = self.pass_cell(instance.cell)
            if passing and pin == passing[0]:
                following = self.netlist.pin_net(instance, passing[1])
                if following is not None and following not in seen:
                    seen.add(following)
                    hits += self.forward(following, inverted ^ passing[2], seen)
        return hits

    def driver(self, net, what):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            raise CheckError(f"{what}: net {bit_name(net)} has {len(drivers)} drivers")
        return drivers[0]

    def input_root(self, net, what):
        """Input port that drives a net through buffers, inverters and pads, with its polarity."""
        inverted = False
        for _ in range(1000):
            port = self.port(net, "input")
            if port:
                return port, inverted
            instance, pin = self.driver(net, what)
            passing = self.pass_cell(instance.cell)
            if passing and pin == passing[1]:
                inverted ^= passing[2]
                net = self.netlist.pin_net(instance, passing[0])
                continue
            raise CheckError(f"{what}: {bit_name(net)} comes from {instance.cell} {instance.name}")
        raise CheckError(f"{what}: no input port found")

    def clock_root(self, net, what):
        """Port and edge that clock a flop in shift mode, test_mode being high."""
        visited = []
        inverted = False
        while True:
            if net in self.clock_roots:
                port, edge = self.clock_roots[net]
                inverted ^= edge
                break
            visited.append((net, inverted))
            port = self.port(net, "input")
            if port:
                break
            instance, pin = self.driver(net, what)
            passing = self.pass_cell(instance.cell)
            if passing and pin == passing[1]:
                inverted ^= passing[2]
                net = self.netlist.pin_net(instance, passing[0])
            elif CLOCK_GATE.match(instance.cell) and pin == "GCLK":
                net = self.netlist.pin_net(instance, "CLK")
            elif CLOCK_MUX.match(instance.cell) and pin == "X":
                select, select_inverted = self.input_root(self.netlist.pin_net(instance, "S"),
                                                          f"select of clock mux {instance.name}")
                if select != TEST_MODE:
                    raise CheckError(f"{what}: clock mux {instance.name} is selected by {select}")
                net = self.netlist.pin_net(instance, "A0" if select_inverted else "A1")
            else:
                raise CheckError(f"{what}: clock passes through {instance.cell} {instance.name}/{pin}")
            if net is None:
                raise CheckError(f"{what}: unconnected pin on the clock path")
        for visited_net, visited_inverted in visited:
            self.clock_roots[visited_net] = (port, inverted ^ visited_inverted)
        return port, inverted

    def chain(self, index):
        what = f"chain {index}"
        start = self.netlist.port_net(SCAN_IN, index)
        expected_end = f"{SCAN_OUT}[{index}]"
        flops = []
        members = set()
        net = start
        inverted = False
        while True:
            hits = self.forward(net, inverted, {net})
            if len(hits) != 1:
                names = ", ".join(f"{kind} {item if isinstance(item, str) else item.name}"
                                  for kind, item, _ in hits) or "nothing"
                after = flops[-1].name if flops else f"{SCAN_IN}[{index}]"
                raise CheckError(f"{what}: after {after} the scan path reaches {names}")
            kind, item, inverted = hits[0]
            if kind == "flop":
                if item.name in members:
                    raise CheckError(f"{what}: {item.name} appears twice, the chain is a loop")
                members.add(item.name)
                flops.append(item)
                if len(flops) > MAX_DEPTH:
                    raise CheckError(f"{what}: longer than {MAX_DEPTH} flops")
                net = self.netlist.pin_net(item, "Q")
                if net is None:
                    net = self.netlist.pin_net(item, "Q_N")
                    inverted = not inverted
                if net is None:
                    raise CheckError(f"{what}: {item.name} has no output net")
                continue
            if kind == "gate":
                gate_hits = self.forward(self.netlist.pin_net(item, "X"), inverted, set())
                ports = [hit for hit in gate_hits if hit[0] == "port"]
                if len(gate_hits) != 1 or not ports:
                    raise CheckError(f"{what}: scan output gate {item.name} reaches no single output port")
                kind, item, inverted = ports[0]
            if item != expected_end:
                raise CheckError(f"{what}: starts at {SCAN_IN}[{index}] but ends at {item}")
            break
        if not flops:
            raise CheckError(f"{what}: holds no flop")

        # The bench changes scan inputs 5 ns after the rising edge and strobes
        # outputs 30 ns after it. A falling-edge flop therefore takes the
        # value half a cycle later and adds no shift cycle.
        edges = []
        half_periods = 0
        for flop in flops:
            clock = self.netlist.pin_net(flop, "CLK")
            if clock is None:
                raise CheckError(f"{what}: {flop.name} has no clock")
            port, falling = self.clock_root(clock, f"clock of {flop.name}")
            if port != SHIFT_CLOCK:
                raise CheckError(f"{what}: {flop.name} is clocked from {port} in shift mode")
            edges.append(falling)
            parity = 1 if falling else 0
            half_periods += 1
            if half_periods % 2 != parity:
                half_periods += 1
        return {
            "flops": flops,
            "falling": sum(edges),
            "falling_positions": [position for position, falling in enumerate(edges) if falling],
            "depth": half_periods // 2,
            "inverted": inverted,
        }


# ----------------------------------------------------------------------------
# Bad-input cases
# ----------------------------------------------------------------------------

def apply_case(netlist, chains, case, target):
    """Writes a damaged copy of the netlist for a selftest case."""
    text = netlist.text
    edits = []

    def flop(reference):
        chain, position = reference
        members = chains[chain]["flops"]
        if not 0 <= position < len(members):
            raise CheckError(f"case: chain {chain} has no flop {position}")
        return members[position]

    def span(instance, pin):
        if pin not in instance.spans:
            raise CheckError(f"case: {instance.name} has no pin {pin}")
        start, end = instance.spans[pin]
        return start, end, text[start:end]

    if case["edit"] == "swap_scan_inputs":
        first = flop(case["first"])
        second = flop(case["second"])
        first_start, first_end, first_text = span(first, "SCD")
        second_start, second_end, second_text = span(second, "SCD")
        edits = [(first_start, first_end, second_text), (second_start, second_end, first_text)]
        note = f"SCD of {first.name} and {second.name} swapped"
    elif case["edit"] == "tie_scan_enable":
        member = flop(case["flop"])
        start, end, _ = span(member, "SCE")
        edits = [(start, end, "1'b0")]
        note = f"SCE of {member.name} tied low"
    elif case["edit"] == "tie_gate_test_enable":
        gates = sorted((instance for instance in netlist.instances.values() if CLOCK_GATE.match(instance.cell)),
                       key=lambda instance: instance.name)
        if not 0 <= case["gate"] < len(gates):
            raise CheckError(f"case: the netlist has no clock gate {case['gate']}")
        gate = gates[case["gate"]]
        start, end, _ = span(gate, "SCE")
        edits = [(start, end, "1'b0")]
        note = f"SCE of clock gate {gate.name} tied low"
    else:
        raise CheckError(f"case: unknown edit {case['edit']}")

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(target, "w") as handle:
        handle.write(f"// Damaged copy of {netlist.path}: {note}, written by scan_flush.py\n")
        handle.write(text)
    return note


# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

def tracer_gate_enable(tracer, gate):
    if "SCE" not in gate.pins:
        return None
    return tracer.netlist.pin_net(gate, "SCE")


def trace(path, directions):
    try:
        netlist = Netlist(path)
        tracer = Tracer(netlist, directions)
        chains = [tracer.chain(index) for index in range(CHAINS)]
    except NetlistError as error:
        raise CheckError(f"netlist: {error}")

    # Every clock gate must pass the clock while the chains shift.
    gates = sorted((instance for instance in netlist.instances.values() if CLOCK_GATE.match(instance.cell)),
                   key=lambda instance: instance.name)
    loose_gates = [gate.name for gate in gates if tracer_gate_enable(tracer, gate) not in tracer.enable_nets]
    print(f"scan_flush: {len(gates)} clock gates, {len(gates) - len(loose_gates)} with the test enable on {SCAN_ENABLE}")
    if loose_gates:
        raise CheckError(f"{len(loose_gates)} clock gates have their test enable off {SCAN_ENABLE}, "
                         f"first {loose_gates[0]}")

    counted = sum(len(chain["flops"]) for chain in chains)
    scan_flops = [instance for instance in netlist.instances.values() if SCAN_FLOP.match(instance.cell)]
    plain_flops = [instance for instance in netlist.instances.values() if PLAIN_FLOP.match(instance.cell)]
    for index, chain in enumerate(chains):
        falling = ""
        if chain["falling"]:
            places = ", ".join(str(position) for position in chain["falling_positions"])
            falling = f", {chain['falling']} falling-edge at position {places}"
        polarity = ", inverting" if chain["inverted"] else ""
        print(f"scan_flush: chain {index}: {len(chain['flops'])} flops{falling}, "
              f"{chain['depth']} shift cycles{polarity}, {chain['flops'][0].name} to {chain['flops'][-1].name}")
    print(f"scan_flush: {counted} flops on chains, {len(scan_flops)} scan flops and "
          f"{len(plain_flops)} plain flops in the netlist")
    if counted != len(scan_flops):
        chained = {flop.name for chain in chains for flop in chain["flops"]}
        loose = sorted(instance.name for instance in scan_flops if instance.name not in chained)
        raise CheckError(f"{len(loose)} scan flops are on no chain, first {loose[0]}")
    return netlist, chains


def check(args):
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    deadline = time.time() + args.timeout

    # Netlist
    if args.odb:
        require(args.odb, "database")
        netlist_path = os.path.join(work, "scan_netlist.v")
        if os.path.exists(netlist_path):
            os.remove(netlist_path)
        env = dict(os.environ, ODB_FILE=os.path.abspath(args.odb), NETLIST_FILE=netlist_path)
        run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", WRITE_NETLIST],
            os.path.join(work, "write_netlist.log"), deadline, "netlist writing", env)
        require(netlist_path, "netlist written from the database")
    else:
        netlist_path = require(args.netlist, "netlist")
    print(f"scan_flush: netlist {netlist_path}")

    # Models
    kit = kit_files()
    require(BENCH, "bench")
    require(CLOCK_GATE_MODELS, "clock gate models")
    models = liberty_models(kit["liberty"], work, deadline) + [CLOCK_GATE_MODELS]
    directions = pin_directions(models + kit["srams"])

    # Tracing, and the damaged copy of a selftest case
    try:
        netlist, chains = trace(netlist_path, directions)
    except CheckError as error:
        if args.case:
            raise CheckError(f"the undamaged netlist fails already: {error}")
        raise
    if args.case:
        with open(require(args.case, "case")) as handle:
            case = json.load(handle)
        damaged = os.path.join(work, "damaged_netlist.v")
        note = apply_case(netlist, chains, case, damaged)
        print(f"scan_flush: case {os.path.basename(args.case)}: {note}")
        netlist_path = damaged
        netlist, chains = trace(netlist_path, directions)
    for chain in chains:
        if chain["depth"] + 200 > MAX_DEPTH:
            raise CheckError(f"a chain of {chain['depth']} shift cycles exceeds the bench's {MAX_DEPTH}")

    # Build
    build = os.path.join(work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", BENCH_TOP,
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Mdir", build, "-o", "scan_flush_sim", "+define+FUNCTIONAL", "-CFLAGS", "-O0",
               BENCH, netlist_path] + models + kit["srams"]
    _, seconds = run(command, os.path.join(work, "build.log"), deadline, "Verilator build")
    print(f"scan_flush: Verilator build in {seconds:.0f} s")

    # Flush
    plusargs = []
    for index, chain in enumerate(chains):
        plusargs += [f"+depth{index}={chain['depth']}", f"+invert{index}={int(chain['inverted'])}"]
    binary = require(os.path.join(build, "scan_flush_sim"), "simulator binary")
    output, seconds = run([binary] + plusargs + ["+verilator+rand+reset+2", "+verilator+seed+7"],
                          os.path.join(work, "flush.log"), deadline, "flush simulation")
    lines = [line for line in output.splitlines() if line.startswith("SCAN_FLUSH")]
    verdicts = [line for line in lines if line in ("SCAN_FLUSH PASS", "SCAN_FLUSH FAIL")]
    for line in lines:
        if line not in verdicts:
            print(f"scan_flush: {line[11:]}")
    print(f"scan_flush: simulated in {seconds:.0f} s")
    if verdicts != ["SCAN_FLUSH PASS"]:
        raise CheckError("the flushed patterns did not arrive unchanged")


def stop(signal_number, frame):
    raise SystemExit(f"stopped by signal {signal_number}")


def main():
    signal.signal(signal.SIGTERM, stop)
    parser = argparse.ArgumentParser(description="Traces the four scan chains and flushes them in Verilator.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed or routed database, written out as a netlist first")
    source.add_argument("--netlist", help="scan-stitched gate-level netlist")
    parser.add_argument("--work", required=True, help="build folder for this run")
    parser.add_argument("--timeout", type=int, default=1800, help="time-out of the whole run in seconds")
    parser.add_argument("--case", help="damage a copy of the netlist as this case file says")
    parser.add_argument("--expect-fail", metavar="REGEX",
                        help="pass only if the check fails with a message that matches REGEX")
    args = parser.parse_args()

    try:
        check(args)
        verdict = None
    except CheckError as error:
        verdict = str(error)
        print(f"scan_flush: FAIL: {verdict}")

    if args.expect_fail is None:
        if verdict is None:
            print("scan_flush: PASS")
        return 1 if verdict else 0

    if verdict is None:
        print(f"scan_flush selftest: FAIL: the check passed, expected a failure matching {args.expect_fail!r}")
        return 1
    if "undamaged netlist" in verdict or not re.search(args.expect_fail, verdict):
        print(f"scan_flush selftest: FAIL: the check failed, but not with {args.expect_fail!r}")
        return 1
    print(f"scan_flush selftest: PASS: failed as expected ({args.expect_fail!r})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
