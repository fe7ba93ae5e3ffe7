# Net VCD to pin VCD

import argparse
import sys

# A gate netlist simulated with its cells untraced records nets only, while
# OpenSTA's read_vcd annotates pins alone. Declare each cell's pins on a
# traced net under the net's identifier and copy the value changes unchanged.
parser = argparse.ArgumentParser(description="give every cell pin of a traced net the net's VCD identifier")
parser.add_argument("vcd", help="VCD of the simulation")
parser.add_argument("connections", help="lines of a net name, 'port' or 'inner', and the net's cell pins as instance/pin")
parser.add_argument("output", help="VCD to write")
parser.add_argument("scope", help="scope of the design, parts separated by /")
arguments = parser.parse_args()
design = arguments.scope.split("/")

# Read the definitions and note the identifier of each net in the design
header = []
identifiers = {}
path = []
with open(arguments.vcd) as vcd:
    while True:
        line = vcd.readline()
        if not line:
            sys.exit("vcd_pins: no $enddefinitions in %s" % arguments.vcd)
        fields = line.split()
        if fields and fields[0] == "$enddefinitions":
            break
        header.append(line)
        if not fields:
            continue
        if fields[0] == "$scope":
            path.append(fields[2])
        elif fields[0] == "$upscope":
            path.pop()
        elif fields[0] == "$var" and path == design and fields[2] == "1":
            name = "".join(fields[4:fields.index("$end")])
            identifiers[name] = fields[3]

    # Declare the cells' pins, grouped by cell
    cells = {}
    nets = 0
    inner_nets = 0
    untraced = []
    for line in open(arguments.connections):
        fields = line.split()
        if not fields:
            continue
        if fields[1] == "inner":
            inner_nets += 1
        if fields[0] not in identifiers:
            # A port bus is traced as a whole, so only inner nets count
            if fields[1] == "inner":
                untraced.append(fields[0])
            continue
        nets += 1
        for pin in fields[2:]:
            instance, _, port = pin.rpartition("/")
            cells.setdefault(instance, []).append((port, identifiers[fields[0]]))
    if nets == 0:
        sys.exit("vcd_pins: no net of %s is traced in %s" % (arguments.connections, arguments.vcd))

    with open(arguments.output, "w") as output:
        output.writelines(header)
        for part in design:
            output.write("$scope module %s $end\n" % part)
        for instance, ports in cells.items():
            output.write("$scope module %s $end\n" % instance)
            for port, identifier in ports:
                output.write("$var wire 1 %s %s $end\n" % (identifier, port))
            output.write("$upscope $end\n")
        for part in design:
            output.write("$upscope $end\n")
        output.write("$enddefinitions $end\n")

        # Copy the value changes
        while True:
            block = vcd.read(1 << 20)
            if not block:
                break
            output.write(block)

print("vcd_pins: %d of %d traced nets, %d pins of %d cells, %d of %d inner nets untraced %s" %
      (nets, len(identifiers), sum(len(ports) for ports in cells.values()), len(cells),
       len(untraced), inner_nets, " ".join(untraced[:3])))
