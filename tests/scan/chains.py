#!/usr/bin/env python3
"""Scan chain trace of a gate netlist"""

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
CHAINS_PER_GROUP = 2
LENGTH_TOLERANCE = 0.05

BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_1$")
MUX = re.compile(r"sg13g2_mux2_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
FLOP = re.compile(r"sg13g2_(s?df\w+|dl[hl]\w*)$")
SHIFT_GATE = re.compile(r"u_shift_clocks\.g_gate\[(\d)\]\.")
# spare registers and clock gates, tied off in the layout and on no chain
SPARE = re.compile(r"spare_c\d+_\w+$")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|\d+|[(){}.,;=\[\]:]")


class NetlistError(Exception):
    pass


def read_directions(paths):
    """Pin directions of every cell model"""
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = {}
            for port in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(\[[^\]]*\]\s*)?([\w\s,]+?)\s*[;)]", match.group(2)):
                for name in port.group(3).replace(",", " ").split():
                    if name not in ("input", "output", "inout", "wire", "reg", "logic"):
                        pins[name] = port.group(1)
            directions[match.group(1)] = pins
    return directions


def statements(text):
    """Token lists of the netlist's statements"""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    position = 0
    current = []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError(f"unparsed text {gap.strip()[:60]!r}")
        position = match.end()
        token = match.group(0)
        if token == ";":
            yield current
            current = []
        elif token == "endmodule":
            if current:
                raise NetlistError(f"statement without ';' before endmodule: {' '.join(current[:8])}")
        else:
            current.append(token)
    if text[position:].strip() or current:
        raise NetlistError("netlist ends inside a statement")


class Netlist:
    def __init__(self, path, directions):
        self.directions = directions
        self.cells = {}
        self.ports = {}
        self.alias = {}
        seen_module = False
        for tokens in statements(open(path).read()):
            head = tokens[0]
            if head == "module":
                if seen_module:
                    raise NetlistError("more than one module in the netlist")
                if tokens[1] != "moco":
                    raise NetlistError(f"top module is {tokens[1]}, not moco")
                seen_module = True
            elif head in ("input", "output", "inout"):
                self.declare_port(tokens)
            elif head == "wire":
                continue
            elif head == "assign":
                if len(tokens) != 4 or tokens[2] != "=":
                    raise NetlistError(f"unparsed assign: {' '.join(tokens)}")
                self.join(tokens[1], tokens[3])
            else:
                self.add_cell(tokens, directions)
        if not seen_module:
            raise NetlistError("no module in the netlist")
        self.index()

    def declare_port(self, tokens):
        if tokens[1] == "[":
            high, low, names = int(tokens[2]), int(tokens[4]), tokens[6:]
            bits = range(min(high, low), max(high, low) + 1)
        else:
            names, bits = tokens[1:], None
        for name in names:
            if name == ",":
                continue
            if bits is None:
                self.ports[name] = tokens[0]
            else:
                for bit in bits:
                    self.ports[f"{name}[{bit}]"] = tokens[0]

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left, right = self.root(left), self.root(right)
        if left != right:
            # keep a port name as the net's name
            if left in self.ports:
                self.alias[right] = left
            else:
                self.alias[left] = right

    def add_cell(self, tokens, directions):
        master, name = tokens[0], tokens[1].lstrip("\\")
        if master not in directions:
            raise NetlistError(f"no model of cell {master} ({name})")
        if tokens[2] != "(" or tokens[-1] != ")":
            raise NetlistError(f"unparsed instance {name}")
        pins = {}
        body = tokens[3:-1]
        i = 0
        while i < len(body):
            if body[i] == ",":
                i += 1
                continue
            if body[i] != "." or body[i + 2] != "(":
                raise NetlistError(f"unparsed pin of {name} near {' '.join(body[i:i + 4])}")
            pin = body[i + 1]
            depth = 0
            j = i + 2
            expression = []
            while True:
                if body[j] == "(":
                    depth += 1
                elif body[j] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                expression.append(body[j])
                j += 1
            expression = expression[1:]
            if pin not in directions[master]:
                raise NetlistError(f"{master} has no pin {pin} ({name})")
            if len(expression) == 1:
                pins[pin] = expression[0]
            elif len(expression) == 0:
                pins[pin] = None
            elif expression[0] != "{":
                raise NetlistError(f"unparsed connection of {name}.{pin}")
            i = j + 1
        self.cells[name] = (master, pins)

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            net = self.root(name)
            if direction == "input":
                self.driver[net] = ("port", name)
            else:
                self.loads[net].append(("port", name))
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None or "'" in net:
                    continue
                net = self.root(net)
                pins[pin] = net
                if self.directions[master][pin] == "output":
                    if net in self.driver:
                        raise NetlistError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def net(self, name, pin):
        return self.cells[name][1].get(pin)

    def trace_back(self, net):
        """Driver of a net through buffers and inverters, with the inversion count"""
        inversions = 0
        while True:
            if net is None or net not in self.driver:
                return None, inversions
            name, pin = self.driver[net]
            if name == "port":
                return ("port", pin), inversions
            master = self.master(name)
            if BUFFER.match(master):
                net = self.net(name, "A")
            elif INVERTER.match(master):
                inversions += 1
                net = self.net(name, "A")
            else:
                return (name, pin), inversions

    def value(self, net, inputs):
        """Constant value of a net for fixed port values, or None"""
        if net is not None and "'" in net:
            return int(net[-1]) if net[-1] in "01" else None
        source, inversions = self.trace_back(net)
        if source is None:
            return None
        name, pin = source
        if name == "port":
            level = inputs.get(pin)
        else:
            master = self.master(name)
            arguments = [self.value(self.net(name, p), inputs) for p in ("A", "B")]
            if master == "sg13g2_tiehi":
                level = 1
            elif master == "sg13g2_tielo":
                level = 0
            elif re.match(r"sg13g2_and2_\d$", master) and None not in arguments:
                level = arguments[0] & arguments[1]
            elif re.match(r"sg13g2_nand2_\d$", master) and None not in arguments:
                level = 1 - (arguments[0] & arguments[1])
            elif re.match(r"sg13g2_or2_\d$", master) and None not in arguments:
                level = arguments[0] | arguments[1]
            elif re.match(r"sg13g2_nor2_\d$", master) and None not in arguments:
                level = 1 - (arguments[0] | arguments[1])
            else:
                level = None
        if level is None:
            return None
        return level ^ (inversions & 1)


def trace_clock(netlist, name, inputs, stop_at_port):
    """Clock path of a register: the clock gates on it and where it starts"""
    gates = []
    inversions = 0
    net = netlist.net(name, "CLK")
    for _ in range(64):
        source, count = netlist.trace_back(net)
        inversions += count
        if source is None:
            return None, gates, inversions, "undriven clock net"
        cell, pin = source
        if cell == "port":
            return ("port", pin), gates, inversions, None
        master = netlist.master(cell)
        if CLOCK_GATE.match(master):
            if SHIFT_GATE.search(cell) and not stop_at_port:
                return ("shift", int(SHIFT_GATE.search(cell).group(1))), gates, inversions, None
            gates.append(cell)
            net = netlist.net(cell, "CLK")
        elif MUX.match(master):
            select = netlist.value(netlist.net(cell, "S"), inputs)
            if select is None:
                return None, gates, inversions, f"select of {cell} is not constant"
            net = netlist.net(cell, "A1" if select else "A0")
        else:
            return None, gates, inversions, f"clocked from {master} {cell}.{pin}"
    return None, gates, inversions, "clock path too deep"


def taken(netlist, name):
    """A spare register that a metal change joined to a clock"""
    source, _ = netlist.trace_back(netlist.net(name, "CLK"))
    return source is not None and source[0] != "port" and not TIE.match(netlist.master(source[0]))


def trace_chains(netlist):
    errors = []
    flops = sorted(name for name, (master, _) in netlist.cells.items()
                   if SCAN_FLOP.match(master) and not (SPARE.match(name) and not taken(netlist, name)))
    plain = sorted(name for name, (master, _) in netlist.cells.items() if FLOP.match(master) and not SCAN_FLOP.match(master))
    for name in flops:
        if SPARE.match(name):
            print(f"chains: spare register {name} is taken by a metal change and joins the chains")

    # hold every other spare register and clock gate tied, so that none
    # shifts or captures
    for name, (master, pins) in netlist.cells.items():
        if not SPARE.match(name) or not (SCAN_FLOP.match(master) or CLOCK_GATE.match(master)) or name in flops:
            continue
        for pin in ("CLK", "SCE"):
            source, _ = netlist.trace_back(netlist.net(name, pin))
            if source is None or source[0] == "port" or not TIE.match(netlist.master(source[0])):
                errors.append(f"spare {name}: {pin} is not tied ({source})")

    # find the predecessor of every scan register
    successor = defaultdict(list)
    link_invert = {}
    for name in flops:
        source, inversions = netlist.trace_back(netlist.net(name, "SCD"))
        if source is None:
            errors.append(f"{name}: scan input undriven")
            continue
        cell, pin = source
        if cell == "port":
            if not re.match(r"scan_in\[\d+\]$", pin):
                errors.append(f"{name}: scan input from port {pin}")
                continue
        elif not SCAN_FLOP.match(netlist.master(cell)) or pin not in ("Q", "Q_N"):
            errors.append(f"{name}: scan input from {netlist.master(cell)} {cell}.{pin}")
            continue
        if pin == "Q_N":
            inversions += 1
        successor[(cell, pin)].append(name)
        link_invert[name] = inversions & 1

    for (cell, pin), names in successor.items():
        if len(names) > 1:
            errors.append(f"{cell}.{pin} feeds the scan input of {len(names)} registers: {', '.join(names[:4])}")

    # follow each chain from scan_in to scan_out
    chains = []
    on_chain = set()
    for chain in range(CHAINS):
        end, out_inversions = netlist.trace_back(netlist.root(f"scan_out[{chain}]"))
        if end is None or end[0] == "port" or not SCAN_FLOP.match(netlist.master(end[0])):
            errors.append(f"chain {chain}: scan_out[{chain}] is not driven by a scan register ({end})")
            chains.append(None)
            continue
        if end[1] == "Q_N":
            out_inversions += 1
        order = []
        current = ("port", f"scan_in[{chain}]")
        while True:
            following = successor.get(current, [])
            if not following:
                break
            name = following[0]
            if name in on_chain:
                errors.append(f"chain {chain}: {name} is reached twice")
                break
            order.append(name)
            on_chain.add(name)
            if name == end[0]:
                break
            current = (name, "Q")
            if not successor.get(current) and successor.get((name, "Q_N")):
                current = (name, "Q_N")
        if not order or order[-1] != end[0]:
            last = order[-1] if order else f"scan_in[{chain}]"
            errors.append(f"chain {chain}: broken after {len(order)} registers at {last}, scan_out[{chain}] comes from {end[0]}")
        chains.append({"order": order, "out_invert": out_inversions & 1})

    unstitched = [name for name in flops if name not in on_chain]
    if unstitched:
        errors.append(f"{len(unstitched)} scan registers on no chain, first {', '.join(unstitched[:4])}")
    return flops, plain, chains, link_invert, errors


def check(netlist):
    flops, plain, chains, link_invert, errors = trace_chains(netlist)
    shift = {"test_mode": 1, "scan_en": 1}
    capture = {"test_mode": 1, "scan_en": 0}

    # scan enables
    for name, (master, _) in netlist.cells.items():
        if SPARE.match(name):
            continue
        if SCAN_FLOP.match(master) or (CLOCK_GATE.match(master) and "SCE" in netlist.cells[name][1] and not SHIFT_GATE.search(name)):
            source, inversions = netlist.trace_back(netlist.net(name, "SCE"))
            if source != ("port", "scan_en") or inversions % 2:
                errors.append(f"{name}: SCE is not scan_en ({source}, {inversions} inversions)")

    # group and clock gates of each register
    group = {}
    gates = {}
    for name in flops:
        start, path, inversions, problem = trace_clock(netlist, name, shift, False)
        if problem or start[0] != "shift" or inversions % 2:
            errors.append(f"{name}: not clocked by a shift clock in shift mode ({problem or start}, {inversions} inversions)")
            continue
        group[name] = start[1]
        start, path, inversions, problem = trace_clock(netlist, name, capture, True)
        if problem or start != ("port", "core_clk") or inversions % 2:
            errors.append(f"{name}: not clocked by core_clk in capture mode ({problem or start}, {inversions} inversions)")
            continue
        gates[name] = path

    # lengths and groups
    lengths = [len(chain["order"]) if chain else 0 for chain in chains]
    for chain, entry in enumerate(chains):
        if not entry:
            continue
        expected = chain // CHAINS_PER_GROUP
        crossing = [name for name in entry["order"] if group.get(name, expected) != expected]
        if crossing:
            errors.append(f"chain {chain} of group {expected} holds {len(crossing)} registers of other groups, first {crossing[0]} (group {group[crossing[0]]})")
    if min(lengths) == 0 or max(lengths) > (1 + LENGTH_TOLERANCE) * min(lengths):
        errors.append(f"chain lengths {lengths} differ by more than {LENGTH_TOLERANCE:.0%}")
    return flops, plain, chains, link_invert, group, gates, lengths, errors


def escaped(name):
    return "\\" + name + " " if not re.match(r"[A-Za-z_]\w*$", name) else name


def write_table(path, chains, group, lengths, plain, link_invert):
    with open(path, "w") as table:
        table.write("# chain group length inversions first last, traced from the netlist\n")
        for chain, entry in enumerate(chains):
            order = entry["order"]
            inversions = sum(link_invert[name] for name in order) + entry["out_invert"]
            table.write(f"{chain} {group[order[0]]} {lengths[chain]} {inversions} {order[0]} {order[-1]}\n")
        for chain, entry in enumerate(chains):
            table.write(f"\nchain {chain}\n")
            for name in entry["order"]:
                table.write(f"  {name}\n")
        table.write("\nregisters outside the chains\n")
        for name in plain:
            table.write(f"  {name}\n")


def gate_numbers(order, gates):
    """Clock gates numbered in chain order of their registers"""
    gate_index = {}
    for name in order:
        for gate in gates[name]:
            gate_index.setdefault(gate, len(gate_index))
    return gate_index


def write_include(path, netlist, chains, group, gates, link_invert):
    order = [name for entry in chains for name in entry["order"]]
    gate_index = gate_numbers(order, gates)
    starts = []
    total = 0
    for entry in chains:
        starts.append(total)
        total += len(entry["order"])

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    with open(path, "w") as out:
        out.write("// Generated by tests/scan/chains.py from the netlist, do not edit\n\n")
        out.write(f"localparam int FLOPS = {total};\n")
        out.write(f"localparam int GATES = {max(1, len(gate_index))};\n")
        out.write(f"localparam int CHAIN_LENGTH [8] = {array([len(entry['order']) for entry in chains])};\n")
        out.write(f"localparam int CHAIN_START [8] = {array(starts)};\n")
        out.write(f"localparam bit CHAIN_OUT_INVERT [8] = {array([entry['out_invert'] for entry in chains])};\n")
        out.write(f"localparam bit LINK_INVERT [FLOPS] = {array([link_invert[name] for name in order])};\n")
        out.write(f"localparam int FLOP_GROUP [FLOPS] = {array([group[name] for name in order])};\n")
        out.write(f"localparam int FLOP_GATE [FLOPS] = {array([gate_index[gates[name][0]] if gates[name] else -1 for name in order])};\n\n")
        out.write("logic [FLOPS-1:0] flop_q;\nlogic [FLOPS-1:0] flop_d;\nlogic [FLOPS-1:0] flop_sce;\n")
        out.write("logic [FLOPS-1:0] flop_reset;\nlogic [FLOPS-1:0] flop_clock;\nlogic [FLOPS-1:0] flop_enable;\n")
        out.write("logic [GATES-1:0] gate_open;\nstring flop_name [FLOPS];\n\n")
        out.write("initial begin\n")
        for index, name in enumerate(order):
            out.write(f'  flop_name[{index}] = "{name}";\n')
        out.write("end\n\n")
        if not gate_index:
            out.write("assign gate_open = '1;\n")
        for gate, index in gate_index.items():
            out.write(f"assign gate_open[{index}] = dut.{escaped(gate)}.GATE | dut.{escaped(gate)}.SCE;\n")
        for index, name in enumerate(order):
            cell = "dut." + escaped(name)
            reset = f"{cell}.RESET_B" if "RESET_B" in netlist.directions[netlist.master(name)] else "1'b1"
            enable = " & ".join(f"gate_open[{gate_index[gate]}]" for gate in gates[name]) or "1'b1"
            out.write(f"assign flop_q[{index}] = {cell}.Q;\n")
            out.write(f"assign flop_d[{index}] = {cell}.D;\n")
            out.write(f"assign flop_sce[{index}] = {cell}.SCE;\n")
            out.write(f"assign flop_reset[{index}] = {reset};\n")
            out.write(f"assign flop_clock[{index}] = {cell}.CLK;\n")
            out.write(f"assign flop_enable[{index}] = {enable};\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--include", required=True)
    arguments = parser.parse_args()

    try:
        directions = read_directions(arguments.models)
        netlist = Netlist(arguments.netlist, directions)
    except (NetlistError, IndexError, ValueError) as error:
        print(f"chains: cannot parse {arguments.netlist}: {error}")
        return 1
    print(f"chains: {len(netlist.cells)} cells, {len(netlist.ports)} port bits read")

    flops, plain, chains, link_invert, group, gates, lengths, errors = check(netlist)
    print(f"chains: {len(flops)} scan registers, {len(plain)} other registers ({', '.join(plain)})")
    for chain, entry in enumerate(chains):
        if entry and entry["order"]:
            order = entry["order"]
            groups = sorted({group.get(name, -1) for name in order})
            gated = sum(1 for name in order if gates.get(name))
            inversions = sum(link_invert.get(name, 0) for name in order) + entry["out_invert"]
            print(f"chains: chain {chain} length {len(order)} groups {groups} gated {gated} inversions {inversions}")
    if all(chains) and lengths:
        print(f"chains: lengths {min(lengths)} to {max(lengths)}, spread {(max(lengths) - min(lengths)) / max(1, min(lengths)):.2%}")
    for error in errors[:40]:
        print(f"chains: ERROR {error}")
    if len(errors) > 40:
        print(f"chains: ERROR and {len(errors) - 40} more")
    if errors:
        print(f"chains: FAIL, {len(errors)} errors")
        return 1

    write_table(arguments.table, chains, group, lengths, plain, link_invert)
    write_include(arguments.include, netlist, chains, group, gates, link_invert)
    print(f"chains: PASS, table {arguments.table}, testbench include {arguments.include}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
