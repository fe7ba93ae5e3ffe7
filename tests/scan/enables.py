#!/usr/bin/env python3
"""Scan loads that open the clock gates in capture"""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chains  # noqa: E402

# Ports that the capture protocol holds. The clock ports are stopped or
# pulsed by the protocol, so an enable that depends on one is not set by a
# scan load either.
HELD = {"test_mode": 1, "scan_en": 0, "bist_en": 0, "core_rst_n": 1, "apb_rst_n": 1}
CLOCKS = ("core_clk", "apb_clk", "test_clk")

EXPRESSION = re.compile(r"\d+'[bhdBHD][0-9a-fA-FxXzZ]+|[A-Za-z_]\w*|[~&|^?:()]")


class SolverError(Exception):
    pass


def parse_expression(tokens):
    """Nested tuples of one yosys assign expression"""
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "~":
            return ("not", primary())
        if token == "(":
            value = conditional()
            if take() != ")":
                raise SolverError("unbalanced parentheses")
            return value
        if "'" in token:
            digit = token.split("'")[1][1:].lower()
            if digit in ("0", "1"):
                return ("const", int(digit))
            return ("unknown", digit)
        return ("name", token)

    def binary(operators, operand):
        def parse():
            left = operand()
            while peek() in operators:
                operator = take()
                left = ({"&": "and", "|": "or", "^": "xor"}[operator], left, operand())
            return left
        return parse

    conjunction = binary(("&",), primary)
    exclusive = binary(("^",), conjunction)
    disjunction = binary(("|",), exclusive)

    def conditional():
        select = disjunction()
        if peek() == "?":
            take()
            high = conditional()
            if take() != ":":
                raise SolverError("'?' without ':'")
            return ("mux", select, high, conditional())
        return select

    tree = conditional()
    if position != len(tokens):
        raise SolverError(f"unparsed tokens {tokens[position:]}")
    return tree


def read_functions(path):
    """Output functions of the combinational cell models, by pin"""
    functions = {}
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), match.group(3)
        if re.search(r"\b(always|reg)\b", body):
            continue
        inputs = set(re.findall(r"\binput\s+(\w+)\s*;", body))
        outputs = re.findall(r"\boutput\s+(\w+)\s*;", body)
        assigns = {}
        for lhs, rhs in re.findall(r"\bassign\s+(\w+)\s*=\s*([^;]+);", body):
            assigns[lhs] = parse_expression(EXPRESSION.findall(rhs))

        def expand(tree, depth=0):
            if depth > 64:
                raise SolverError(f"{name}: assign loop")
            if tree[0] == "name":
                if tree[1] in inputs:
                    return ("pin", tree[1])
                if tree[1] not in assigns:
                    raise SolverError(f"{name}: undriven wire {tree[1]}")
                return expand(assigns[tree[1]], depth + 1)
            if tree[0] in ("const", "unknown"):
                return tree
            return (tree[0],) + tuple(expand(part, depth + 1) for part in tree[1:])

        cell = {}
        for output in outputs:
            if output in assigns:
                cell[output] = expand(assigns[output])
        if cell:
            functions[name] = cell
    return functions


def has_unknown(tree):
    if tree[0] == "unknown":
        return True
    return any(has_unknown(part) for part in tree[1:] if isinstance(part, tuple))


def smt(tree, pins):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    operator = {"not": "not", "and": "and", "or": "or", "xor": "xor", "mux": "ite"}[kind]
    return "(" + " ".join([operator] + [smt(part, pins) for part in tree[1:]]) + ")"


def evaluate(tree, pins):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return tree[1]
    values = [evaluate(part, pins) for part in tree[1:]]
    if kind == "not":
        return 1 - values[0]
    if kind == "and":
        return values[0] & values[1]
    if kind == "or":
        return values[0] | values[1]
    if kind == "xor":
        return values[0] ^ values[1]
    return values[1] if values[0] else values[2]


class Cone:
    """Combinational fan-in of one clock gate enable"""

    def __init__(self, netlist, functions, flop_index, gate):
        self.gate = gate
        self.cells = []
        self.controlled = {}
        self.uncontrolled = {}
        self.held = set()
        self.problems = []
        self.net_names = {}
        self.netlist = netlist
        self.functions = functions
        self.flop_index = flop_index
        self.root = self.visit(netlist.net(gate, "GATE"), set())

    def name(self, net):
        return self.net_names.setdefault(net, f"n{len(self.net_names)}")

    def visit(self, net, active):
        """SMT term of a net, adding its driving cells in topological order"""
        netlist = self.netlist
        if net is None:
            self.problems.append("an unconnected pin")
            return self.unknown("unconnected")
        if "'" in net:
            digit = net[-1]
            if digit in "01":
                return "true" if digit == "1" else "false"
            return self.unknown(f"constant {net}")
        if net in self.net_names:
            return self.net_names[net]
        if net in active:
            self.problems.append(f"a combinational loop through {net}")
            return self.unknown(f"loop {net}")
        if net not in netlist.driver:
            return self.unknown(f"net {net}, with no cell driver that the trace reads (such as a macro bus)")
        cell, pin = netlist.driver[net]
        if cell == "port":
            if pin in HELD:
                self.held.add(pin)
                return "true" if HELD[pin] else "false"
            if pin in CLOCKS:
                return self.unknown(f"clock port {pin}")
            variable = "p_" + re.sub(r"\W", "_", pin)
            self.controlled[variable] = ("port", pin)
            return variable
        master = netlist.master(cell)
        if chains.SCAN_FLOP.match(master) and pin in ("Q", "Q_N"):
            variable = f"f{self.flop_index[cell]}"
            self.controlled[variable] = ("flop", self.flop_index[cell])
            return variable if pin == "Q" else f"(not {variable})"
        function = self.functions.get(master, {}).get(pin)
        if function is None or has_unknown(function):
            kind = "macro" if master.startswith("RM_") else "register" if chains.FLOP.match(master) else master
            return self.unknown(f"{kind} {cell}.{pin}")
        active.add(net)
        pins = {}
        for input_pin, input_net in netlist.cells[cell][1].items():
            if netlist.directions[master].get(input_pin) == "input":
                pins[input_pin] = self.visit(input_net, active)
        active.discard(net)
        term = self.name(net)
        self.cells.append((term, smt(function, pins)))
        return term

    def unknown(self, source):
        for variable, label in self.uncontrolled.items():
            if label == source:
                return variable
        variable = f"u{len(self.uncontrolled)}"
        self.uncontrolled[variable] = source
        return variable

    def formula(self, universal=True):
        """Enable as one SMT term, true for every value of the uncontrolled sources"""
        body = self.root
        for term, expression in reversed(self.cells):
            body = f"(let (({term} {expression})) {body})"
        if self.uncontrolled and universal:
            bound = " ".join(f"({variable} Bool)" for variable in self.uncontrolled)
            body = f"(forall ({bound}) {body})"
        return body


class Solver:
    """z3 in incremental mode over a pipe"""

    def __init__(self):
        try:
            self.process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                            stderr=subprocess.STDOUT, text=True, bufsize=1)
        except OSError as error:
            raise SolverError(f"cannot start z3: {error}")
        self.send("(set-option :print-success false)")
        self.send("(set-option :produce-models true)")

    def send(self, command):
        self.process.stdin.write(command + "\n")

    def ask(self, command):
        self.send(command)
        self.process.stdin.flush()
        line = self.process.stdout.readline()
        if not line:
            raise SolverError("z3 stopped")
        return line.strip()

    def check(self):
        answer = self.ask("(check-sat)")
        if answer not in ("sat", "unsat"):
            raise SolverError(f"z3 answered {answer!r}")
        return answer == "sat"

    def values(self, variables):
        self.send(f"(get-value ({' '.join(variables)}))")
        self.process.stdin.flush()
        text = ""
        while text.count("(") == 0 or text.count("(") != text.count(")"):
            line = self.process.stdout.readline()
            if not line:
                raise SolverError("z3 stopped")
            text += line
        if "error" in text:
            raise SolverError(f"z3: {text.strip()}")
        return {name: 1 if value == "true" else 0 for name, value in re.findall(r"\((\w+)\s+(true|false)\)", text)}

    def close(self):
        self.process.stdin.close()
        self.process.wait(timeout=10)


def solve(cones, order):
    """Pack the gates into as few loads as the solver finds"""
    solver = Solver()
    variables = sorted({variable for cone in cones.values() for variable in cone.controlled})
    for variable in variables:
        solver.send(f"(declare-fun {variable} () Bool)")
    for index, gate in enumerate(order):
        solver.send(f"(define-fun open{index} () Bool {cones[gate].formula()})")

    # gates that no load opens, and why
    closed = {}
    for index, gate in enumerate(order):
        solver.send("(push 1)")
        solver.send(f"(assert open{index})")
        opens = solver.check()
        solver.send("(pop 1)")
        if opens:
            continue
        cone = cones[gate]
        held = ", ".join(f"{port}={HELD[port]}" for port in sorted(cone.held))
        sources = ", ".join(sorted(cone.uncontrolled.values()))
        solver.send("(push 1)")
        for variable in cone.uncontrolled:
            solver.send(f"(declare-fun {variable} () Bool)")
        solver.send(f"(assert {cone.formula(universal=False)})")
        if cone.uncontrolled and solver.check():
            closed[gate] = f"no scan load sets the enable for every value of {sources}"
        elif held:
            closed[gate] = f"the enable is low with {held}, the values that capture holds"
        else:
            closed[gate] = "the enable is constant low in capture"
        solver.send("(pop 1)")

    # one load for as many of the remaining gates as fit together
    patterns = []
    remaining = [gate for gate in order if gate not in closed]
    while remaining:
        taken = []
        for gate in remaining:
            solver.send("(push 1)")
            solver.send(f"(assert open{order.index(gate)})")
            if solver.check():
                taken.append(gate)
            else:
                solver.send("(pop 1)")
        if not taken:
            raise SolverError("a gate that opens alone fits no load")
        solver.check()
        used = sorted({variable for gate in taken for variable in cones[gate].controlled})
        values = solver.values(used)
        if set(values) != set(used):
            raise SolverError("z3 left out values of the load")
        patterns.append((taken, values))
        solver.send(f"(pop {len(taken)})")
        remaining = [gate for gate in remaining if gate not in taken]
    solver.close()
    return patterns, closed


def confirm(cone, values, netlist, functions):
    """Evaluate a cone with the solver's load, independently of the solver"""
    cache = {}

    def value(net):
        if "'" in net:
            return int(net[-1])
        if net in cache:
            return cache[net]
        cell, pin = netlist.driver[net]
        if cell == "port":
            result = HELD[pin] if pin in HELD else values["p_" + re.sub(r"\W", "_", pin)]
        elif chains.SCAN_FLOP.match(netlist.master(cell)):
            result = values[f"f{cone.flop_index[cell]}"] ^ (pin == "Q_N")
        else:
            master = netlist.master(cell)
            pins = {p: value(n) for p, n in netlist.cells[cell][1].items() if netlist.directions[master].get(p) == "input"}
            result = evaluate(functions[master][pin], pins)
        cache[net] = result
        return result

    return value(netlist.net(cone.gate, "GATE"))


def escaped(name):
    return name.replace("\\", "\\\\").replace('"', '\\"')


def write_include(path, patterns, gate_index, names):
    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    care_flops = []
    care_values = []
    care_starts = [0]
    targets = []
    target_starts = [0]
    for taken, values in patterns:
        for variable in sorted(values):
            if variable.startswith("f"):
                care_flops.append(int(variable[1:]))
                care_values.append(values[variable])
        care_starts.append(len(care_flops))
        targets.extend(gate_index[gate] for gate in taken)
        target_starts.append(len(targets))

    with open(path, "w") as out:
        out.write("// Generated by tests/scan/enables.py from the netlist, do not edit\n\n")
        out.write(f"localparam int LOADS = {len(patterns)};\n")
        out.write(f"localparam int CARE_START [LOADS+1] = {array(care_starts)};\n")
        out.write(f"localparam int CARE_FLOP [{max(1, len(care_flops))}] = {array(care_flops or [0])};\n")
        out.write(f"localparam bit CARE_VALUE [{max(1, len(care_values))}] = {array(care_values or [0])};\n")
        out.write(f"localparam int TARGET_START [LOADS+1] = {array(target_starts)};\n")
        out.write(f"localparam int TARGET_GATE [{max(1, len(targets))}] = {array(targets or [0])};\n\n")
        out.write("string gate_name [GATES];\n\ninitial begin\n")
        for gate, index in sorted(gate_index.items(), key=lambda item: item[1]):
            out.write(f'  gate_name[{index}] = "{escaped(gate)}";\n')
        out.write("end\n\n")
        out.write("task automatic drive_load_ports(input int load);\n  case (load)\n")
        for number, (_, values) in enumerate(patterns):
            ports = [(names[variable], value) for variable, value in sorted(values.items()) if variable.startswith("p_")]
            if ports:
                out.write(f"    {number}: begin\n")
                for port, value in ports:
                    out.write(f"      {port} = 1'b{value};\n")
                out.write("    end\n")
        out.write("    default: ;\n  endcase\nendtask\n")


def write_table(path, order, cones, patterns, closed, registers, names):
    load_of = {gate: number for number, (taken, _) in enumerate(patterns) for gate in taken}
    with open(path, "w") as table:
        table.write("# gate registers cone_cells scan_sources ports load, traced from the netlist\n")
        for gate in order:
            cone = cones[gate]
            flops = sum(1 for kind, _ in cone.controlled.values() if kind == "flop")
            ports = ",".join(sorted(name for kind, name in cone.controlled.values() if kind == "port")) or "-"
            where = str(load_of[gate]) if gate in load_of else "closed"
            table.write(f"{gate} {registers[gate]} {len(cone.cells)} {flops} {ports} {where}\n")
        if closed:
            table.write("\ngates that no scan load opens\n")
            for gate, reason in closed.items():
                table.write(f"  {gate}: {reason}\n")
        for number, (taken, values) in enumerate(patterns):
            table.write(f"\nload {number}: {len(taken)} gates\n")
            for variable, value in sorted(values.items()):
                table.write(f"  {names[variable]} = {value}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--include", required=True)
    arguments = parser.parse_args()

    try:
        directions = chains.read_directions(arguments.models)
        functions = read_functions(arguments.models[0])
        netlist = chains.Netlist(arguments.netlist, directions)
    except (chains.NetlistError, SolverError, IndexError, ValueError) as error:
        print(f"enables: cannot read the netlist or models: {error}")
        return 1
    print(f"enables: {len(functions)} combinational cell functions read")

    flops, plain, chain_list, link_invert, group, gates, lengths, errors = chains.check(netlist)
    if errors:
        print(f"enables: the chains do not trace ({len(errors)} errors), run chains.py for the list")
        return 1
    order = [name for entry in chain_list for name in entry["order"]]
    flop_index = {name: index for index, name in enumerate(order)}
    gate_index = chains.gate_numbers(order, gates)
    registers = defaultdict(int)
    for name in order:
        if gates[name]:
            registers[gates[name][0]] += 1

    # trace every enable cone
    gate_order = sorted(gate_index, key=lambda gate: (-registers[gate], gate))
    cones = {}
    closed = {}
    for gate in gate_order:
        cone = Cone(netlist, functions, flop_index, gate)
        cones[gate] = cone
        if cone.problems:
            closed[gate] = "; ".join(sorted(set(cone.problems)))
    ports = sorted({name for cone in cones.values() for kind, name in cone.controlled.values() if kind == "port"})
    print(f"enables: {len(gate_index)} clock gates in front of scan registers, cones of up to "
          f"{max(len(cone.cells) for cone in cones.values())} cells, ports in the cones: {', '.join(ports) or 'none'}")
    for gate in gate_order:
        if cones[gate].uncontrolled:
            print(f"enables: {gate} depends on {', '.join(sorted(cones[gate].uncontrolled.values()))}")

    # solve the loads
    try:
        patterns, unopened = solve({gate: cones[gate] for gate in gate_order if gate not in closed},
                                   [gate for gate in gate_order if gate not in closed])
    except (SolverError, OSError, subprocess.TimeoutExpired) as error:
        print(f"enables: solver failed: {error}")
        return 1
    closed.update(unopened)

    # check each load against the cell functions
    failures = 0
    for taken, values in patterns:
        for gate in taken:
            if not cones[gate].uncontrolled and confirm(cones[gate], values, netlist, functions) != 1:
                print(f"enables: ERROR the load does not open {gate} in the cell functions")
                failures += 1
    if failures:
        return 1

    names = {}
    for cone in cones.values():
        for variable, (kind, name) in cone.controlled.items():
            names[variable] = name if kind == "port" else order[name]
    write_include(arguments.include, patterns, gate_index, names)
    write_table(arguments.table, gate_order, cones, patterns, closed, registers, names)
    for number, (taken, values) in enumerate(patterns):
        ports = sum(1 for variable in values if variable.startswith("p_"))
        print(f"enables: load {number} opens {len(taken)} gates with {len(values) - ports} scan bits and {ports} port bits set")
    for gate, reason in closed.items():
        print(f"enables: {gate} ({registers[gate]} registers) stays closed: {reason}")
    opened = len(gate_index) - len(closed)
    print(f"enables: {opened} of {len(gate_index)} gates opened by {len(patterns)} loads, "
          f"{sum(registers[gate] for gate in gate_index if gate not in closed)} registers behind them, "
          f"table {arguments.table}, testbench include {arguments.include}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
