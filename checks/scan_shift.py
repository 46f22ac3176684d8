#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift.py: scan shift simulation through every chain of a level
# -----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import simulation                                    # noqa: E402
from netlist import NetlistError, port_bits, read_netlist   # noqa: E402

REPO_ROOT    = Path(__file__).resolve().parent.parent
BUILD        = REPO_ROOT / "build"
SRAM_MODEL   = REPO_ROOT / "tb" / "models" / "fakeram_256x64.v"
STATUS_PASS  = 0
STATUS_FAIL  = 1
STATUS_ERROR = 2

SHIFT_PERIOD_NS = 10
BLOCK_STAGES    = 3

BUFFER_CELL   = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER_CELL = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP     = re.compile(r"^SDF\w*_ASAP7_75t_(L|R|SL)$")
ASYNC_FLOP    = re.compile(r"^DFFASR\w*_ASAP7_75t_(L|R|SL)$")
MUX_CELL      = re.compile(r"^AO22\w*_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE    = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")
SEQUENTIAL    = re.compile(r"^(SDF|DFF|DHL|DLL)\w*_ASAP7_75t_(L|R|SL)$")

class CheckError(Exception):
    """The check cannot run."""


@dataclass
class Element:
    name: str
    stages: int
    block: str = ""
    chain: int = -1


@dataclass
class Chain:
    scan_in: str
    scan_out: str = ""
    elements: list = field(default_factory=list)
    inverters: int = 0
    clocks: set = field(default_factory=set)
    fault: str = ""

    @property
    def length(self):
        return sum(element.stages for element in self.elements)

    @property
    def parity(self):
        return (self.length + self.inverters) % 2


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\.", ".").replace("\\/", "/")


# -----------------------------------------------------------------------------
# Database to netlist
# -----------------------------------------------------------------------------

def default_database(level):
    for stage in ("8_finish.odb", "5_place.odb"):
        path = BUILD / level / stage
        if path.is_file():
            return path
    raise CheckError(f"no database of {level}: neither 8_finish.odb nor 5_place.odb in {BUILD / level}")


def write_netlist(database, work, threads):
    simulation.require_tools("openroad")
    netlist = work / "netlist.v"
    pins = work / "pins.txt"
    for path in (netlist, pins):
        path.unlink(missing_ok=True)
    environment = dict(os.environ, CHECK_DB=str(database), CHECK_NETLIST=str(netlist), CHECK_PINS=str(pins))
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
               str(Path(__file__).resolve().parent / "write_netlist.tcl")]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    (work / "write_netlist.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not netlist.is_file() or not pins.is_file():
        raise CheckError(f"openroad could not write the netlist of {database} (see {work / 'write_netlist.log'})")
    return netlist, pins


def read_pins(path):
    masters = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 5:
            raise CheckError(f"{path}: cannot read {line!r}")
        master, kind, pin, direction, signal = fields
        entry = masters.setdefault(master, {"kind": kind, "pins": {}})
        entry["pins"][pin] = (direction, signal)
    return masters


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.connections = {}

        for instance in netlist.instances:
            if instance.cell not in masters:
                raise CheckError(f"instance {instance.name} of {instance.cell}, a cell the database does not hold")
            self.instances[instance.name] = instance
            pins = masters[instance.cell]["pins"]
            for pin, bits in instance.pins.items():
                if len(bits) == 1 and pin in pins:
                    named = [(pin, bits[0])]
                else:
                    named = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
                for pin_name, net in named:
                    if pin_name not in pins:
                        raise CheckError(f"{instance.name}: {instance.cell} has no pin {pin_name}")
                    direction, signal = pins[pin_name]
                    if signal in ("POWER", "GROUND"):
                        continue
                    self.connections[(instance.name, pin_name)] = net
                    if net.startswith("const"):
                        continue
                    if direction == "OUTPUT":
                        self.drivers.setdefault(net, []).append((instance.name, pin_name))
                    else:
                        self.loads.setdefault(net, []).append((instance.name, pin_name))

        # An assign is a buffer without a cell.
        for index, (target, source) in enumerate(netlist.assigns):
            name = f"=assign{index}"
            self.instances[name] = None
            self.connections[(name, "A")] = source
            self.connections[(name, "Y")] = target
            self.loads.setdefault(source, []).append((name, "A"))
            self.drivers.setdefault(target, []).append((name, "Y"))

        for port, (direction, _) in netlist.ports.items():
            for bit in port_bits(netlist, port):
                if direction == "input":
                    self.drivers.setdefault(bit, []).append(("", bit))
                else:
                    self.loads.setdefault(bit, []).append(("", bit))

    def cell(self, name):
        instance = self.instances.get(name)
        return "=assign" if instance is None else instance.cell

    def net(self, name, pin):
        return self.connections.get((name, pin))

    def kind(self, name):
        cell = self.cell(name)
        if cell == "=assign" or BUFFER_CELL.match(cell):
            return "buffer"
        if INVERTER_CELL.match(cell):
            return "inverter"
        return "other"

    def output_of(self, name):
        return self.net(name, "Y")

    def root(self, net, through_gates=False):
        """Source of a net through buffers and inverters (and clock gates)."""
        inverted = 0
        for _ in range(10000):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return ("undriven" if not drivers else "multiple drivers", inverted)
            name, pin = drivers[0]
            if name == "":
                return (pin, inverted)
            kind = self.kind(name)
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                net = self.net(name, "A")
            elif through_gates and CLOCK_GATE.match(self.cell(name)) and pin == "GCLK":
                net = self.net(name, "CLK")
            else:
                return (f"{name}/{pin}", inverted)
        return ("loop", inverted)

    def mux_target(self, name):
        """Asynchronous flop whose D a scan multiplexer feeds, through buffers."""
        pending = [self.output_of(name)]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, []):
                if load and pin == "D" and ASYNC_FLOP.match(self.cell(load)):
                    return load
                if load and pin == "A" and self.kind(load) == "buffer":
                    pending.append(self.output_of(load))
        return None

    def scan_successors(self, net, scan_outputs):
        """Scan inputs and chain outputs reached from a net through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name == "":
                    if pin in scan_outputs:
                        found.append((("port", pin), inverted))
                    continue
                cell = self.cell(name)
                kind = self.kind(name)
                if kind in ("buffer", "inverter") and pin == "A":
                    pending.append((self.output_of(name), inverted ^ (kind == "inverter")))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append((("flop", name), inverted))
                elif MUX_CELL.match(cell) and pin == "A2":
                    target = self.mux_target(name)
                    if target:
                        found.append((("flop", target), inverted))
                elif self.masters[cell]["kind"] == "block" and pin.startswith("scan_in["):
                    found.append((("block", name, pin), inverted))
        return found


# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

def trace_chains(design):
    ports = design.netlist.ports
    if "scan_in" not in ports or "scan_out" not in ports:
        raise CheckError(f"{design.netlist.module} has no scan_in and scan_out ports")
    scan_outputs = set(port_bits(design.netlist, "scan_out"))
    chains = []
    owner = {}
    for start in reversed(port_bits(design.netlist, "scan_in")):
        chain = Chain(scan_in=start)
        chains.append(chain)
        net = start
        while True:
            successors = design.scan_successors(net, scan_outputs)
            where = chain.elements[-1].name if chain.elements else start
            if not successors:
                chain.fault = f"broken after {where}"
                break
            if len(successors) > 1:
                reached = ", ".join(str(target[1]) for target, _ in successors[:4])
                chain.fault = f"forks after {where} to {reached}"
                break
            target, inverted = successors[0]
            chain.inverters += inverted
            if target[0] == "port":
                chain.scan_out = target[1]
                break
            if target[0] == "flop":
                element = Element(name=target[1], stages=1)
                next_net = design.net(target[1], "QN")
            else:
                block, pin = target[1], target[2]
                chain_index = int(pin[len("scan_in["):-1])
                element = Element(name=f"{block}/{pin}", stages=BLOCK_STAGES + chain_index,
                                  block=block, chain=chain_index)
                next_net = design.net(block, f"scan_out[{chain_index}]")
            if element.name in owner:
                chain.fault = f"reaches {element.name} a second time (chain of {owner[element.name]})"
                break
            owner[element.name] = start
            chain.elements.append(element)
            if next_net is None:
                chain.fault = f"{element.name} has no connected output"
                break
            net = next_net

        for element in chain.elements:
            if element.block:
                clock_pins = [pin for pin in design.masters[design.cell(element.block)]["pins"]
                              if pin.startswith("clk")]
                nets = [design.net(element.block, pin) for pin in clock_pins]
            else:
                nets = [design.net(element.name, "CLK")]
            for net in nets:
                chain.clocks.add(design.root(net, through_gates=True)[0] if net else "unconnected")
    return chains


def enable_faults(design):
    """Scan enables that do not come from scan_en with the right sense."""
    faults = []
    for name, instance in design.instances.items():
        if instance is None:
            continue
        if SCAN_FLOP.match(instance.cell) or CLOCK_GATE.match(instance.cell):
            expected = [("SE", 0)]
        elif MUX_CELL.match(instance.cell) and design.mux_target(name):
            expected = [("A1", 0), ("B1", 1)]
        else:
            continue
        for pin, inverted in expected:
            net = design.net(name, pin)
            root = design.root(net) if net else ("unconnected", 0)
            if root != ("scan_en", inverted):
                sense = "inverted " if inverted else ""
                faults.append(f"{name}/{pin} is not driven by {sense}scan_en ({root[0]})")
    return faults


def clear_faults(design):
    """Asynchronous clears and presets that shifting can disturb."""
    faults = []
    for name, instance in design.instances.items():
        if instance is None or not ASYNC_FLOP.match(instance.cell):
            continue
        for pin in ("RESETN", "SETN"):
            net = design.net(name, pin)
            root, inverted = design.root(net) if net else ("unconnected", 0)
            driver = root.split("/")[0]
            if root.startswith("rst") and not inverted:
                continue
            if driver in design.instances and design.cell(driver).startswith("TIEHI") and not inverted:
                continue
            faults.append(f"{name}/{pin} comes from {root}{' inverted' if inverted else ''}, "
                          f"not from a reset pin, so shifting can force it")
    return faults


def read_chain_file(path):
    listed = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain" and len(fields) == 6 and fields[5].isdigit():
            current = {"clock": fields[2], "scan_in": unescape(fields[3]), "scan_out": unescape(fields[4]),
                       "length": int(fields[5]), "elements": []}
            listed[current["scan_in"]] = current
        elif current is not None and len(fields) == 4 and fields[0].isdigit():
            current["elements"].append(unescape(fields[1]))
        else:
            raise CheckError(f"{path}:{number}: cannot read {line.strip()!r}")
    for entry in listed.values():
        if len(entry["elements"]) != entry["length"]:
            raise CheckError(f"{path}: chain on {entry['scan_in']} lists {len(entry['elements'])} "
                             f"elements against its length {entry['length']}")
    return listed


def compare_with_file(chains, listed):
    problems = []
    traced = {chain.scan_in: chain for chain in chains}
    for scan_in, entry in listed.items():
        chain = traced.get(scan_in)
        if chain is None:
            problems.append(f"{scan_in}: listed in the chain file but not a port")
            continue
        names = [element.name for element in chain.elements]
        if chain.scan_out != entry["scan_out"]:
            problems.append(f"{scan_in}: ends at {chain.scan_out or 'nothing'}, listed to end at {entry['scan_out']}")
        if chain.length != entry["length"]:
            problems.append(f"{scan_in}: {chain.length} stages traced, {entry['length']} listed")
        if chain.parity != entry["length"] % 2:
            problems.append(f"{scan_in}: parity {chain.parity} traced, the list implies {entry['length'] % 2}")
        mismatch = next((index for index, (a, b) in enumerate(zip(names, entry["elements"])) if a != b), None)
        if mismatch is not None:
            problems.append(f"{scan_in}: element {mismatch} is {names[mismatch]}, "
                            f"listed as {entry['elements'][mismatch]}")
        if chain.clocks and chain.clocks != {entry["clock"]}:
            problems.append(f"{scan_in}: clocked by {', '.join(sorted(chain.clocks))}, listed on {entry['clock']}")
    return problems


# -----------------------------------------------------------------------------
# Negative cases
# -----------------------------------------------------------------------------

def rewrite_pin(text, instance, pin, net):
    statement = text[instance.start:instance.end]
    changed, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}({net})", statement, count=1)
    if count != 1:
        raise CheckError(f"{instance.name} has no {pin} connection to change")
    return changed


def mutate(text, design, chains, mutation):
    """Copy of the netlist with one chain cut, or with two chains crossed."""
    usable = [chain for chain in chains if not chain.fault and
              sum(1 for element in chain.elements if SCAN_FLOP.match(design.cell(element.name))) > 2]
    if len(usable) < (2 if mutation == "swap" else 1):
        raise CheckError(f"no chain of flops to {mutation}")
    first = usable[1 % len(usable)]
    flops = [element.name for element in first.elements if SCAN_FLOP.match(design.cell(element.name))]
    victim = flops[len(flops) // 2]
    edits = {}
    if mutation == "cut":
        edits[victim] = ("SI", "scan_cut_open")
        description = f"SI of {victim} on {first.scan_in} left open"
    else:
        second = usable[0]
        other_flops = [element.name for element in second.elements if SCAN_FLOP.match(design.cell(element.name))]
        partner = other_flops[len(other_flops) // 2]
        first_net = design.net(victim, "SI")
        second_net = design.net(partner, "SI")
        edits[victim] = ("SI", verilog_name(second_net))
        edits[partner] = ("SI", verilog_name(first_net))
        description = f"SI of {victim} ({first.scan_in}) and {partner} ({second.scan_in}) exchanged"

    pieces = []
    position = 0
    for instance in sorted((design.instances[name] for name in edits), key=lambda item: item.start):
        pin, net = edits[instance.name]
        pieces.append(text[position:instance.start])
        pieces.append(rewrite_pin(text, instance, pin, net))
        position = instance.end
    pieces.append(text[position:])
    mutated = "".join(pieces)
    if mutation == "cut":
        header_end = mutated.index(";", mutated.index("module")) + 1
        mutated = mutated[:header_end] + "\n wire scan_cut_open;" + mutated[header_end:]
    return mutated, description


def verilog_name(net):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net):
        return net
    return "\\" + net + " "


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

def chain_pattern(index):
    """0011 runs, a walking one over eight bits, then the chain's number."""
    runs = [0, 0, 1, 1] * 3
    walking = [int(bit == position) for position in range(8) for bit in range(8)]
    number = [(index >> bit) & 1 for bit in range(7, -1, -1)]
    return runs + walking + [1, 0, 1, 1, 1, 0] + number + [1, 1, 0, 0] * 2


def write_block_stubs(design, path):
    """Stand-ins for hardened blocks: one shift register per chain."""
    blocks = sorted({design.cell(name) for name, instance in design.instances.items()
                     if instance is not None and design.masters[instance.cell]["kind"] == "block"
                     and any(pin.startswith("scan_in[") for pin in design.masters[instance.cell]["pins"])})
    lines = ["// Scan stand-ins of hardened blocks, generated by scan_shift.py", "`timescale 1ns/10ps", ""]
    for block in blocks:
        pins = design.masters[block]["pins"]
        buses = {}
        for pin, (direction, signal) in pins.items():
            if signal in ("POWER", "GROUND"):
                continue
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
            entry = buses.setdefault(base, {"direction": direction, "bits": []})
            if bit is not None:
                entry["bits"].append(bit)
        clocks = [name for name in buses if name.startswith("clk")]
        if len(clocks) != 1 or "scan_en" not in buses:
            raise CheckError(f"block {block} needs one clock pin and scan_en for its stand-in")
        chains = len(buses["scan_in"]["bits"])
        lines.append(f"module {block} ({', '.join(sorted(buses))});")
        for base, entry in sorted(buses.items()):
            direction = "input" if entry["direction"] == "INPUT" else "output"
            width = f"[{max(entry['bits'])}:0] " if entry["bits"] else ""
            lines.append(f"  {direction} {width}{base};")
        for index in range(chains):
            stages = BLOCK_STAGES + index
            lines.append(f"  reg [{stages - 1}:0] chain_{index};")
            lines.append(f"  always @(posedge {clocks[0]}) if (scan_en) "
                         f"chain_{index} <= #0.01 ~{{chain_{index}[{stages - 2}:0], scan_in[{index}]}};")
            lines.append(f"  assign scan_out[{index}] = chain_{index}[{stages - 1}];")
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))


def write_testbench(design, work, cycles):
    netlist = design.netlist
    width = len(port_bits(netlist, "scan_in"))
    connections = []
    for port, (direction, bits) in netlist.ports.items():
        size = 1 if bits is None else abs(bits[0] - bits[1]) + 1
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction != "input":
            value = ""
        elif port.startswith("clk"):
            value = "clock"
        elif port.startswith("rst"):
            if not port.endswith("_n"):
                raise CheckError(f"reset port {port} is not active low")
            value = f"{{{size}{{1'b1}}}}"
        elif port == "scan_en":
            value = "1'b1"
        else:
            value = f"{{{size}{{1'bx}}}}"
        connections.append(f"    .{port}({value})")

    stimulus = []
    patterns = [chain_pattern(index) for index in range(width)]
    for cycle in range(cycles):
        bits = [patterns[index][cycle % len(patterns[index])] for index in range(width)]
        stimulus.append("".join(str(bit) for bit in reversed(bits)))
    (work / "stimulus.memb").write_text("\n".join(stimulus) + "\n")

    half = SHIFT_PERIOD_NS / 2
    ports = ",\n".join(connections)
    text = f"""// Scan shift testbench of {netlist.module}, generated by scan_shift.py
`timescale 1ns/10ps
module scan_shift_tb;
  reg              clock = 1'b0;
  reg  [{width - 1}:0] scan_in = {{{width}{{1'bx}}}};
  wire [{width - 1}:0] scan_out;
  reg  [{width - 1}:0] stimulus [0:{cycles - 1}];
  integer          cycle;

  {netlist.module} dut (
{ports}
  );

  always #{half} clock = ~clock;

  initial begin
    $readmemb("{work / 'stimulus.memb'}", stimulus);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clock);
      $display("out %0d %b", cycle, scan_out);
      scan_in = stimulus[cycle];
    end
    $display("done %0d", cycle);
    $finish;
  end
endmodule
"""
    (work / "scan_shift_tb.v").write_text(text)
    return patterns


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def simulate(work, sources):
    binary = simulation.compile_bench(work, "scan_shift_tb", sources)
    result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, cwd=work)
    (work / "simulation.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"vvp exited with {result.returncode} (see {work / 'simulation.log'})")
    return result.stdout.splitlines() + result.stderr.splitlines()


def read_outputs(lines, width, cycles):
    outputs = []
    done = False
    for line in lines:
        if not line.strip():
            continue
        match = re.fullmatch(r"out (\d+) ([01xzXZ]+)", line.strip())
        if match and len(match.group(2)) == width and int(match.group(1)) == len(outputs):
            outputs.append(match.group(2).lower()[::-1])
        elif re.fullmatch(rf"done {cycles}", line.strip()):
            done = True
        elif re.fullmatch(r".*: \$finish called at \d+ \(\S+\)", line.strip()):
            continue
        else:
            raise CheckError(f"simulation output not understood: {line.strip()!r}")
    if not done or len(outputs) != cycles:
        raise CheckError(f"simulation stopped after {len(outputs)} of {cycles} cycles")
    return outputs


def check_chain(bit, length, parity, pattern, outputs):
    """Cycle at which the chain's output first became known, and its mismatches."""
    first_known = next((cycle for cycle, values in enumerate(outputs) if values[bit] in "01"), None)
    mismatches = []
    for cycle in range(length, len(outputs)):
        expected = str(pattern[(cycle - length) % len(pattern)] ^ parity)
        if outputs[cycle][bit] != expected:
            mismatches.append(cycle)
    return first_known, mismatches


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def run(arguments):
    level = arguments.level
    database = Path(arguments.database) if arguments.database else default_database(level)
    chain_file = Path(arguments.chains) if arguments.chains else database.parent / "scan_chains.txt"
    work = BUILD / "checks" / level / ("scan_shift" if not arguments.mutate else f"scan_shift_{arguments.mutate}")
    for path in (database, chain_file, SRAM_MODEL):
        if not path.is_file():
            raise CheckError(f"missing {path}")
    work.mkdir(parents=True, exist_ok=True)
    print(f"scan_shift: {level} from {database}")

    netlist_path, pins_path = write_netlist(database, work, arguments.threads)
    masters = read_pins(pins_path)
    text = netlist_path.read_text()
    try:
        design = Design(read_netlist(text), masters)
    except NetlistError as error:
        raise CheckError(f"{netlist_path}: {error}")
    if design.netlist.module != level:
        raise CheckError(f"the database holds {design.netlist.module}, not {level}")
    chains = trace_chains(design)

    if arguments.mutate:
        text, description = mutate(text, design, chains, arguments.mutate)
        netlist_path = work / f"netlist_{arguments.mutate}.v"
        netlist_path.write_text(text)
        print(f"scan_shift: negative case, {description}")
        design = Design(read_netlist(text), masters)
        chains = trace_chains(design)

    listed = read_chain_file(chain_file)
    trace_problems = []
    for chain in chains:
        if chain.fault:
            trace_problems.append(f"{chain.scan_in}: {chain.fault}")
        elif chain.scan_out != chain.scan_in.replace("scan_in", "scan_out"):
            trace_problems.append(f"{chain.scan_in} ends at {chain.scan_out}")
        if len(chain.clocks) > 1:
            trace_problems.append(f"{chain.scan_in}: flops on {len(chain.clocks)} clocks "
                                  f"({', '.join(sorted(chain.clocks))})")
    trace_problems.extend(clear_faults(design))
    list_problems = compare_with_file(chains, listed) + enable_faults(design)

    # Every flop on a chain
    on_chain = {element.name for chain in chains for element in chain.elements}
    flops = sorted(name for name, instance in design.instances.items()
                   if instance is not None and SEQUENTIAL.match(instance.cell))
    loose = [name for name in flops if name not in on_chain]
    loose_problems = [f"{name} ({design.cell(name)}) is on no chain" for name in loose[:20]]
    if len(loose) > 20:
        loose_problems.append(f"{len(loose) - 20} more flops are on no chain")

    # Expected stages: the trace, or the list where the trace broke
    expected = {}
    for chain in chains:
        if not chain.fault:
            expected[chain.scan_in] = (chain.length, chain.parity)
        elif chain.scan_in in listed:
            length = listed[chain.scan_in]["length"]
            expected[chain.scan_in] = (length, length % 2)

    sources = [work / "scan_shift_tb.v", netlist_path, work / "cells.v", SRAM_MODEL]
    others = simulation.write_library(simulation.cells_of([netlist_path]), work / "cells.v")
    blocks = [cell for cell in others if cell not in ("fakeram_256x64", level)]
    if blocks:
        unknown = [cell for cell in blocks if masters.get(cell, {}).get("kind") != "block"]
        if unknown:
            raise CheckError(f"no simulation model for {', '.join(unknown)}")
        write_block_stubs(design, work / "blocks.v")
        sources.append(work / "blocks.v")

    longest = max((length for length, _ in expected.values()), default=0)
    cycles = longest + 2 * len(chain_pattern(0))
    patterns = write_testbench(design, work, cycles)
    width = len(chains)
    outputs = read_outputs(simulate(work, sources), width, cycles)

    # Report
    simulation_problems = []
    report = [f"{'chain':<14}{'scan_out':<14}{'clock':<10}{'stages':>7}{'parity':>8}{'listed':>8}"
              f"{'known at':>10}{'errors':>8}"]
    bit_of = {name: index for index, name in enumerate(reversed(port_bits(design.netlist, "scan_in")))}
    for chain in chains:
        bit = bit_of[chain.scan_in]
        if chain.scan_in not in expected:
            simulation_problems.append(f"{chain.scan_in}: no expected length, so not simulated")
            continue
        length, parity = expected[chain.scan_in]
        first_known, mismatches = check_chain(bit, length, parity, patterns[bit], outputs)
        if first_known is None:
            simulation_problems.append(f"{chain.scan_in}: output never known in {cycles} shifts")
        elif first_known != length:
            simulation_problems.append(f"{chain.scan_in}: output known after {first_known} shifts, "
                                       f"expected {length}")
        if mismatches:
            simulation_problems.append(f"{chain.scan_in}: {len(mismatches)} wrong bits from shift {mismatches[0]}")
        listed_length = listed.get(chain.scan_in, {}).get("length", "-")
        blocks_on = sum(1 for element in chain.elements if element.block)
        clock = ",".join(sorted(chain.clocks)) or "-"
        stages = f"{length}" + ("*" if blocks_on else "")
        report.append(f"{chain.scan_in:<14}{chain.scan_out or '-':<14}{clock:<10}{stages:>7}"
                      f"{('odd' if parity else 'even'):>8}{listed_length:>8}"
                      f"{'never' if first_known is None else first_known:>10}{len(mismatches):>8}")
    if any(element.block for chain in chains for element in chain.elements):
        report.append(f"* includes a stand-in of {BLOCK_STAGES} + k stages for chain k of each hardened block")
    report.append(f"flops {len(flops)}, on chains {len(flops) - len(loose)}")
    problems = simulation_problems + trace_problems + list_problems + loose_problems
    report.extend(f"problem: {problem}" for problem in problems)
    (work / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))

    if problems:
        print(f"scan_shift: FAIL {level}: {problems[0]} ({len(problems)} problems)")
        return STATUS_FAIL
    stand_ins = {element.block for chain in chains for element in chain.elements if element.block}
    blocks_note = f", {len(stand_ins)} hardened blocks by stand-in" if stand_ins else ""
    print(f"scan_shift: PASS {level} {len(chains)} chains, {len(flops)} flops{blocks_note}")
    return STATUS_PASS


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a level")
    parser.add_argument("level", choices=("twc_slice", "ohrid_twc"))
    parser.add_argument("--database", help="database to read (default: the level's latest of 8_finish, 5_place)")
    parser.add_argument("--chains", help="chain list written by the stitcher (default: beside the database)")
    parser.add_argument("--mutate", choices=("cut", "swap"), help="simulate a broken copy of the netlist")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except (CheckError, simulation.ModelError, NetlistError, OSError) as error:
        print(f"scan_shift: FAIL {arguments.level}: cannot run: {error}")
        return STATUS_ERROR


if __name__ == "__main__":
    sys.exit(main())
