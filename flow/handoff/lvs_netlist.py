#!/usr/bin/env python3
"""SPICE netlist of the hand-off's supply netlist, for the kit's LVS deck.

    lvs_netlist.py moco_supply.v OUT.cir CELLS.cdl [MORE.cdl ...]

Reads the flat structural Verilog that the hand-off writes (moco_supply.v,
with VDD and VSS on every cell), takes each cell's pin order from the kit's
CDL files, and writes a SPICE netlist whose top subcircuit is moco, with one
pin for each port bit, that includes the CDL files by their path. Buses of a
macro pin are split MSB first, as Verilog gives a concatenation, onto the
CDL's NAME<i> pins. Assignments join their two nets into one.

It stops on anything that it does not read: an unknown cell, a pin that the
cell does not have, a width that does not match, or a statement that is not a
declaration, an assignment or an instance.
"""

import re
import sys


def fail(message):
    sys.exit(f"lvs_netlist: {message}")


def read_subckts(paths):
    pins = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        # Join continuation lines
        text = re.sub(r"\n\+", " ", text)
        for line in text.splitlines():
            fields = line.split()
            if fields and fields[0].upper() == ".SUBCKT":
                pins[fields[1]] = fields[2:]
    return pins


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|\S")


def tokens(text):
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, text):
        # Drop comments
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.tokens = tokens(text)
        self.at = 0

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            fail("unexpected end of the netlist")
        if expected is not None and token != expected:
            fail(f"expected {expected!r}, read {token!r} at token {self.at}")
        self.at += 1
        return token

    def range(self):
        """[msb:lsb] or None"""
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, widths):
        """List of bit names, MSB first"""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(widths)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if re.match(r"\d+'", token):
            fail(f"constant {token} in a connection; the deck needs a tie cell")
        name = name_of(self.take())
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        if name in widths:
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def main():
    if len(sys.argv) < 4:
        fail("usage: lvs_netlist.py moco_supply.v OUT.cir CELLS.cdl [MORE.cdl ...]")
    verilog, output, cdls = sys.argv[1], sys.argv[2], sys.argv[3:]
    subckts = read_subckts(cdls)
    with open(verilog) as stream:
        parser = Parser(stream.read())

    parser.take("module")
    top = name_of(parser.take())
    parser.take("(")
    order = []
    while parser.peek() != ")":
        token = parser.take()
        if token != ",":
            order.append(name_of(token))
    parser.take(")")
    parser.take(";")

    widths = {}
    ports = {}
    joins = {}
    instances = []

    def root(net):
        while net in joins:
            net = joins[net]
        return net

    while parser.peek() != "endmodule":
        keyword = parser.take()
        if keyword in ("input", "output", "inout", "wire"):
            bits = parser.range()
            names = []
            while True:
                names.append(name_of(parser.take()))
                if parser.peek() == ",":
                    parser.take(",")
                    continue
                parser.take(";")
                break
            for name in names:
                if bits is not None:
                    widths[name] = bits
                if keyword != "wire":
                    ports[name] = keyword
        elif keyword == "assign":
            left = parser.expression(widths)
            parser.take("=")
            right = parser.expression(widths)
            parser.take(";")
            if len(left) != len(right):
                fail(f"assignment of {len(right)} bits to {len(left)}")
            for a, b in zip(left, right):
                a, b = root(a), root(b)
                if a != b:
                    # Keep the port's name
                    if b.split("[")[0] in ports and a.split("[")[0] not in ports:
                        a, b = b, a
                    joins[b] = a
        else:
            cell = keyword
            if cell not in subckts:
                fail(f"cell {cell} is in no CDL file")
            instance = name_of(parser.take())
            parser.take("(")
            connections = {}
            while parser.peek() != ")":
                parser.take(".")
                pin = name_of(parser.take())
                parser.take("(")
                connections[pin] = parser.expression(widths) if parser.peek() != ")" else []
                parser.take(")")
                if parser.peek() == ",":
                    parser.take(",")
            parser.take(")")
            parser.take(";")
            instances.append((cell, instance, connections))

    # Port bits, in the header's order
    port_bits = []
    for name in order:
        if name not in ports:
            fail(f"port {name} has no direction")
        if name in widths:
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            port_bits += [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        else:
            port_bits.append(name)

    lines = ["* SPICE netlist for LVS, generated by flow/handoff/lvs_netlist.py from " + verilog]
    for path in cdls:
        lines.append(f".INCLUDE '{path}'")
    lines.append(f".SUBCKT {top} " + " ".join(port_bits))
    floating = 0
    for cell, instance, connections in instances:
        pins = subckts[cell]
        # Group the CDL's bus pins by name
        buses = {}
        for pin in pins:
            match = re.fullmatch(r"(.+)<(\d+)>", pin)
            if match:
                buses.setdefault(match.group(1), []).append(int(match.group(2)))
        nets = {}
        for pin, bits in connections.items():
            if pin in buses:
                indices = sorted(buses[pin], reverse=True)
                if len(bits) != len(indices):
                    fail(f"{instance}/{pin} has {len(bits)} bits, {cell} has {len(indices)}")
                for index, bit in zip(indices, bits):
                    nets[f"{pin}<{index}>"] = bit
            elif pin in pins:
                if len(bits) > 1:
                    fail(f"{instance}/{pin} has {len(bits)} bits")
                if bits:
                    nets[pin] = bits[0]
            else:
                fail(f"{instance}: {cell} has no pin {pin}")
        row = []
        for pin in pins:
            if pin in nets:
                row.append(root(nets[pin]))
            else:
                floating += 1
                row.append(f"lvs_open_{floating}")
        lines.append(f"X{instance} " + " ".join(row) + f" {cell}")
    lines.append(".ENDS")
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"lvs_netlist: {len(instances)} instances, {len(port_bits)} port bits, "
          f"{len(joins)} joined nets, {floating} open pins; wrote {output}")


if __name__ == "__main__":
    main()
